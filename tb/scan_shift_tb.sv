// Scan shift through all eight chains of a fifer_ros netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [15:0] smp_tag = '0;
  logic        smp_ready;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fifer_ros dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_ready      (smp_ready),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks shift together, as in the shift mode.
  always #(PERIOD / 2) begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  // One 31-bit LFSR per chain, so that every chain carries its own pattern
  logic [30:0] lfsr [8];
  int          cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL no +cycles=N given");
      $finish;
    end
    for (int chain = 0; chain < 8; chain++) begin
      lfsr[chain] = 31'h1234567 * (chain + 1) + 31'h55;
    end

    // Each line gives the outputs seen, then the inputs driven, in the same negative phase.
    repeat (cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
      end
      $display("SHIFT %b %b", scan_out, scan_in);
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
