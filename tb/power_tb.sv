// Switching activity of fifer_ros at a fixed dwell rate
`timescale 1ns/1ps

module power_tb;

  localparam int SAMPLES = 3072;
  localparam int RESET_CYCLES = 12;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic [15:0] smp_tag;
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

  // Clocks, 7.5 ns and 40 ns
  initial forever #3750ps clk = ~clk;
  initial begin
    #3111ps;
    forever #20000ps ring_clk = ~ring_clk;
  end

  // Settings
  logic [47:0] samples [SAMPLES];
  string       samples_file;
  string       activity_file;
  int          interval;
  int          warmup;
  int          window;

  initial begin
    if (!$value$plusargs("samples=%s", samples_file) || !$value$plusargs("interval=%d", interval)
        || !$value$plusargs("warmup=%d", warmup) || !$value$plusargs("window=%d", window)
        || !$value$plusargs("activity=%s", activity_file)) begin
      $display("POWER FAIL needs +samples=, +interval=, +warmup=, +window= and +activity=");
      $finish;
    end
    $readmemh(samples_file, samples);
    if ($isunknown(samples[SAMPLES - 1])) begin
      $display("POWER FAIL %s holds fewer than %0d samples", samples_file, SAMPLES);
      $finish;
    end
  end

  // Dwells start every interval cycles once the block is ready; an interval of 0 sends none.
  int cycle = 0;
  int next_start = -1;
  int sample = 0;
  int in_dwell = 0;
  int dwells_sent = 0;
  int dwells_received = 0;
  int late_starts = 0;

  // Handshakes are sampled on the rising edge and inputs driven on the falling edge, away from the
  // buffered clock of a netlist.
  bit taken = 1'b0;
  bit finished = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    taken <= smp_valid && smp_ready;
    finished <= res_valid && res_ready && res_last;
  end

  always @(negedge clk) begin
    if (cycle == RESET_CYCLES) begin
      rst_n <= 1'b1;
      ring_rst_n <= 1'b1;
    end
    if (finished) begin
      dwells_received <= dwells_received + 1;
    end

    if (taken) begin
      sample <= (sample + 1) % SAMPLES;
      in_dwell <= in_dwell + 1;
    end

    if (interval > 0 && next_start < 0 && smp_ready) begin
      next_start <= cycle;
    end else if (next_start >= 0 && cycle >= next_start && !smp_valid) begin
      if (cycle > next_start) begin
        late_starts <= late_starts + 1;
      end
      smp_valid <= 1'b1;
      in_dwell <= 0;
      next_start <= next_start + interval;
    end else if (taken && in_dwell == 63) begin
      smp_valid <= 1'b0;
      dwells_sent <= dwells_sent + 1;
    end
  end

  always_comb begin
    {smp_tag, smp_i, smp_q} = samples[sample];
  end

  // Activity window
  realtime window_start;

  initial begin
    wait (window > 0);
    repeat (warmup) @(posedge clk);
    $dumpfile(activity_file);
    $dumpvars(0, dut);
    window_start = $realtime;
    $display("POWER window from cycle %0d, %0d dwells sent, %0d received", cycle, dwells_sent, dwells_received);
    repeat (window) @(posedge clk);
    $display("POWER span %0.0f ps", 1000.0 * ($realtime - window_start));
    $display("POWER window to cycle %0d, %0d dwells sent, %0d received, %0d late starts", cycle, dwells_sent,
             dwells_received, late_starts);
    if (interval > 0 && dwells_received == 0) begin
      $display("POWER FAIL no dwell came out");
    end else begin
      $display("POWER DONE");
    end
    $finish;
  end

endmodule
