// RTL side of the scan capture test: a workload state to capture from, and the register state after one capture
`timescale 1ns/1ps

module scan_capture_rtl_tb;

  localparam int SAMPLES = 3072;
  localparam int RESET_CYCLES = 12;
  localparam logic [15:0] HALF_THRESHOLD_HEADER = {2'b01, 6'd12, 8'h03};
  localparam logic [15:0] STATUS_HEADER = {2'b10, 6'd12, 8'h04};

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
  logic        res_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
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

  // Tasks load_registers, dump_registers, load_srams and dump_srams, written from the RTL's register list
  `include "scan_capture_rtl.svh"

  // Free-running clocks of the workload, 7.5 ns and 40 ns. Clearing running stops each of them low.
  bit workload = 1'b0;
  bit running = 1'b0;

  initial forever begin
    #3750ps;
    if (workload && (running || clk)) begin
      clk = ~clk;
    end
  end

  initial begin
    #3111ps;
    forever begin
      #20000ps;
      if (workload && (running || ring_clk)) begin
        ring_clk = ~ring_clk;
      end
    end
  end

  // Workload: one dwell every interval cycles from the sample file, as in the power bench. The file must hold
  // SAMPLES words, which the script checks, since Verilator gives no unknown for a missing one.
  logic [47:0] samples [SAMPLES];
  int          interval;
  int          stop_samples;
  int          cycle = 0;
  int          sample = 0;
  int          in_dwell = 0;
  int          accepted = 0;
  int          next_start = -1;
  int          dwells_sent = 0;
  int          results = 0;
  bit          taken = 1'b0;
  bit          finished = 1'b0;

  always @(posedge clk) if (running) begin
    cycle <= cycle + 1;
    taken <= smp_valid && smp_ready;
    finished <= res_valid && res_ready && res_last;
  end

  always @(negedge clk) if (running) begin
    if (cycle == 2) begin
      rst_n <= 1'b0;
    end
    if (cycle == 2 + RESET_CYCLES) begin
      rst_n <= 1'b1;
    end
    if (finished) begin
      results <= results + 1;
    end
    if (taken) begin
      sample <= (sample + 1) % SAMPLES;
      in_dwell <= in_dwell + 1;
      accepted <= accepted + 1;
    end
    {smp_tag, smp_i, smp_q} <= samples[taken ? (sample + 1) % SAMPLES : sample];
    if (accepted >= stop_samples) begin
      running <= 1'b0;
    end
    if (next_start < 0 && rst_n && smp_ready) begin
      next_start <= cycle;
    end else if (next_start >= 0 && cycle >= next_start && !smp_valid) begin
      smp_valid <= 1'b1;
      in_dwell <= 0;
      next_start <= next_start + interval;
    end else if (taken && in_dwell == 63) begin
      smp_valid <= 1'b0;
      dwells_sent <= dwells_sent + 1;
    end
  end

  // Ring: a write of HALF_THRESHOLD after the reset, and a read of STATUS a dwell before the end
  int ring_cycle = 0;
  int status_cycle = -1;

  always @(negedge ring_clk) if (running) begin
    ring_cycle <= ring_cycle + 1;
    ring_in_valid <= 1'b0;
    ring_in_data <= 16'h0000;
    if (ring_cycle == 0) begin
      ring_rst_n <= 1'b0;
    end
    if (ring_cycle == 4) begin
      ring_rst_n <= 1'b1;
    end
    if (ring_cycle == 20) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= HALF_THRESHOLD_HEADER;
    end
    if (ring_cycle == 21) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= 16'h0048;
    end
    if (status_cycle < 0 && accepted + 64 >= stop_samples) begin
      status_cycle <= ring_cycle;
      ring_in_valid <= 1'b1;
      ring_in_data <= STATUS_HEADER;
    end
    if (status_cycle >= 0 && ring_cycle == status_cycle + 1) begin
      ring_in_valid <= 1'b1;
    end
  end

  string prefix;
  string samples_file;

  initial begin
    if ($value$plusargs("workload=%s", prefix)) begin
      if (!$value$plusargs("samples=%s", samples_file) || !$value$plusargs("interval=%d", interval)
          || !$value$plusargs("stop=%d", stop_samples)) begin
        $display("CAPTURE FAIL the workload needs +samples=, +interval= and +stop=");
        $finish;
      end
      $readmemh(samples_file, samples);

      // Run to the given sample count, then stop both clocks low and keep the state
      workload = 1'b1;
      running = 1'b1;
      wait (!running);
      #100;
      $display("WORKLOAD stopped at cycle %0d: %0d samples taken, %0d dwells sent, %0d results out, %0d %s",
               cycle, accepted, dwells_sent, results, in_dwell, "samples into a dwell");
      dump_inputs({prefix, ".inputs"});
      dump_registers({prefix, ".registers"});
      dump_srams({prefix, ".srams"});
      $display("WORKLOAD DONE");
      $finish;
    end

    if ($value$plusargs("capture=%s", prefix)) begin
      load_inputs({prefix, ".inputs"});
      scan_mode = 1'b1;
      scan_en = 1'b0;
      #10;
      load_registers({prefix, ".registers"});
      load_srams({prefix, ".srams"});

      // Capture: clk first, ring_clk 30 ns later
      #10;
      clk = 1'b1;
      #20;
      clk = 1'b0;
      #10;
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
      dump_registers({prefix, ".result"});
      $display("CAPTURE DONE");
      $finish;
    end

    $display("CAPTURE FAIL needs +workload=PREFIX or +capture=PREFIX");
    $finish;
  end

  task automatic load_inputs(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0 || $fscanf(file, "%h %h %h %h %h %h %h", smp_valid, smp_i, smp_q, smp_tag, res_ready,
                             ring_in_valid, ring_in_data) != 7) begin
      $display("CAPTURE FAIL cannot read %s", path);
      $finish;
    end
    $fclose(file);
  endtask

  task automatic dump_inputs(input string path);
    int file;
    file = $fopen(path, "w");
    $fdisplay(file, "%h %h %h %h %h %h %h", smp_valid, smp_i, smp_q, smp_tag, res_ready, ring_in_valid,
              ring_in_data);
    $fclose(file);
  endtask

endmodule
