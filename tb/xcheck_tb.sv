// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 7.5;
  localparam real RING_PERIOD = 40.0;
  localparam int RESET_CYCLES = 12;
  localparam int RUN_CYCLES = 1600;
  localparam int SAMPLES = 128;
  localparam logic [15:0] CONTROL_HEADER = {2'b01, 6'd12, 8'h01};
  localparam logic [15:0] STATUS_HEADER = {2'b10, 6'd12, 8'h04};

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = 'x;
  logic [15:0] smp_q = 'x;
  logic [15:0] smp_tag = 'x;
  logic        smp_ready;
  logic        res_valid;
  logic        res_last;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 'x;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fifer_ros dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Samples
  logic [47:0] samples [SAMPLES];
  int          next_sample = 0;
  int          accepted = 0;
  int          beats = 0;
  int          packets = 0;
  int          cycle = 0;
  bit          main_released = 1'b0;
  bit          ring_released = 1'b0;

  initial begin
    string path;
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("samples=%s", path)) begin
      $display("XCHECK FAIL no +samples=FILE given");
      $finish;
    end
    $readmemh(path, samples);
    if ($isunknown(samples[SAMPLES - 1])) begin
      $display("XCHECK FAIL %s holds fewer than %0d samples", path, SAMPLES);
      $finish;
    end
  end

  // Checks
  localparam int WATCHED = 5;
  int unknown_cycles [WATCHED];
  int first_unknown [WATCHED];
  int last_unknown [WATCHED];
  int unknown_total;

  initial begin
    for (int index = 0; index < WATCHED; index++) begin
      unknown_cycles[index] = 0;
      first_unknown[index] = -1;
      last_unknown[index] = -1;
    end
  end

  function automatic string name_of(input int index);
    case (index)
      0: return "smp_ready";
      1: return "res_valid";
      2: return "res_last";
      3: return "scan_out";
      default: return "ring_out_valid";
    endcase
  endfunction

  task automatic note(input int index, input logic unknown);
    if (unknown) begin
      unknown_cycles[index]++;
      last_unknown[index] = cycle;
      if (first_unknown[index] < 0) begin
        first_unknown[index] = cycle;
        $display("XCHECK ERROR %s unknown at %0t (clk cycle %0d)", name_of(index), $realtime, cycle);
      end
    end
  endtask

  always @(negedge clk) begin
    if (main_released) begin
      note(0, $isunknown(smp_ready));
      note(1, $isunknown(res_valid));
      note(2, $isunknown(res_last));
      note(3, $isunknown(scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_released) begin
      note(4, $isunknown(ring_out_valid));
    end
  end

  // Sample source and result sink
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      accepted <= accepted + 1;
      next_sample <= next_sample + 1;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      beats <= beats + 1;
      packets <= packets + (res_last === 1'b1);
    end
  end

  // Data inputs are X whenever their valid is low, so that no control path may depend on them.
  always @(negedge clk) begin
    if (main_released) begin
      smp_valid <= next_sample < SAMPLES;
      {smp_tag, smp_i, smp_q} <= next_sample < SAMPLES ? samples[next_sample] : 'x;
      res_ready <= (cycle % 50) >= 5;
    end
  end

  task automatic ring_word(input logic valid, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid <= valid;
    ring_in_data <= valid ? data : 'x;
  endtask

  // Reset, one ring write and read, then traffic
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #2.0 rst_n = 1'b1;
    main_released = 1'b1;
    @(posedge ring_clk);
    #5.0 ring_rst_n = 1'b1;
    ring_released = 1'b1;

    ring_word(1'b0, 'x);
    ring_word(1'b1, CONTROL_HEADER);
    ring_word(1'b1, 16'h0007);
    ring_word(1'b1, STATUS_HEADER);
    ring_word(1'b1, 16'h0000);
    ring_word(1'b0, 'x);

    while (cycle < RUN_CYCLES) @(posedge clk);
    $display("XCHECK cycles %0d, samples accepted %0d, beats %0d, packets %0d", cycle, accepted, beats, packets);
    unknown_total = 0;
    for (int index = 0; index < WATCHED; index++) begin
      unknown_total += unknown_cycles[index];
      if (unknown_cycles[index] != 0) begin
        $display("XCHECK FAIL %s unknown in %0d checks, clk cycles %0d to %0d", name_of(index),
                 unknown_cycles[index], first_unknown[index], last_unknown[index]);
      end
    end
    if (accepted != SAMPLES || packets == 0) begin
      $display("XCHECK FAIL the traffic did not complete, so the outputs were never exercised");
    end else if (unknown_total == 0) begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
