// Scan capture on a fifer_ros netlist: load by shift, one capture cycle, unload by shift
`timescale 1ns/1ps

module scan_capture_tb;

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

  // Tasks load_srams and dump_srams, with the macro instance names of the netlist
  `include "scan_capture_srams.svh"

  string      inputs_file;
  string      vectors_file;
  string      srams_file;
  int         unload_cycles;
  int         file;
  logic [7:0] vector;
  logic [7:0] vectors [$];

  initial begin
    if (!$value$plusargs("inputs=%s", inputs_file) || !$value$plusargs("vectors=%s", vectors_file)
        || !$value$plusargs("srams=%s", srams_file) || !$value$plusargs("unload=%d", unload_cycles)) begin
      $display("CAPTURE FAIL needs +inputs=, +vectors=, +srams= and +unload=");
      $finish;
    end

    // Inputs held through the whole test
    file = $fopen(inputs_file, "r");
    if (file == 0 || $fscanf(file, "%h %h %h %h %h %h %h", smp_valid, smp_i, smp_q, smp_tag, res_ready,
                             ring_in_valid, ring_in_data) != 7) begin
      $display("CAPTURE FAIL cannot read %s", inputs_file);
      $finish;
    end
    $fclose(file);

    file = $fopen(vectors_file, "r");
    if (file == 0) begin
      $display("CAPTURE FAIL cannot read %s", vectors_file);
      $finish;
    end
    while ($fscanf(file, "%b", vector) == 1) begin
      vectors.push_back(vector);
    end
    $fclose(file);
    if (vectors.size() == 0) begin
      $display("CAPTURE FAIL %s holds no vectors", vectors_file);
      $finish;
    end

    // Load, with scan_en falling 10 ns after the last shift edge
    #30;
    for (int cycle = 0; cycle < vectors.size(); cycle++) begin
      scan_in = vectors[cycle];
      #10;
      clk = 1'b1;
      ring_clk = 1'b1;
      #10;
      if (cycle == vectors.size() - 1) begin
        scan_en = 1'b0;
      end
      #10;
      clk = 1'b0;
      ring_clk = 1'b0;
      #10;
    end

    // The shift edges also clock the SRAMs, so their contents are set only now.
    load_srams(srams_file);

    // Capture cycle: clk at 0 ns, ring_clk at 30 ns
    #10;
    clk = 1'b1;
    #20;
    clk = 1'b0;
    #10;
    ring_clk = 1'b1;
    #5;
    ring_clk = 1'b0;

    // Settle cycle without a clock pulse, scan_en rising 10 ns into it
    #15;
    scan_en = 1'b1;
    #10;
    $display("CAPTURE %b", scan_out);
    #10;
    scan_in = '0;

    // Unload, one line per shift edge, sampled 30 ns after it
    for (int cycle = 0; cycle < unload_cycles; cycle++) begin
      #10;
      clk = 1'b1;
      ring_clk = 1'b1;
      #20;
      clk = 1'b0;
      ring_clk = 1'b0;
      #10;
      $display("CAPTURE %b", scan_out);
    end
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
