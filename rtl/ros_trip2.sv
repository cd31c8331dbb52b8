// Trip-2 path. Inverse outputs arrive in bit-reversed order and are written
// into one half of the SRAM, dwells taking the halves in turn. Once the result
// FIFO has room and the dwell's last-needed sample is surely written, the half
// is read in time order, recohered to trip 2, and R0_2 and R1_2 are summed.
// Writes use slot phase 1 and reads phase 0, so the single port never clashes.
module ros_trip2 #(
  parameter int SHARE = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               inv_out_valid,
  input  logic               inv_out_first,
  input  logic [5:0]         inv_out_index,
  input  logic signed [15:0] inv_out_re,
  input  logic signed [15:0] inv_out_im,
  input  logic               inv_frame_start,
  output logic               half_available,
  input  logic               result_space,
  output logic               trip2_reserve,
  output logic               trip2_done,
  output logic [95:0]        trip2_fields,
  output logic [2:0]         trip2_saturated
);

  import ros_tables_pkg::*;

  localparam logic [1:0] WRITE_PHASE = 2'd1;
  localparam logic [1:0] READ_PHASE = 2'd0;

  // Time sample 7 is written in slot 56, so no read may start earlier than this.
  localparam int READ_DELAY = 49 * SHARE + 1;

  localparam int DEPTH = 10;

  logic [1:0] phase;
  logic       unit_active;
  logic       unit_clk;

  logic [1:0] reserved_count;
  logic [1:0] reserved_count_next;
  logic       write_half;
  logic       read_half;
  logic [1:0] written;
  logic [7:0] wait_count [2];
  logic [1:0] ready;

  logic               write_pending;
  logic               write_first;
  logic [5:0]         write_index;
  logic signed [15:0] write_re;
  logic signed [15:0] write_im;
  logic               write_now;

  logic       reading;
  logic       read_start;
  logic       read_issue;
  logic [5:0] read_sample;
  logic       reading_half;

  logic [DEPTH-1:0] token;
  logic [DEPTH-1:0] sample_first;
  logic [DEPTH-1:0] sample_second;
  logic [DEPTH-1:0] sample_last;
  logic             capture_half;
  logic [5:0]       table_index;
  logic [5:0]       coefficient_index;
  logic             capture_clk;
  logic [31:0]      capture;
  logic [63:0]      read_data;

  logic signed [15:0] zr;
  logic signed [15:0] zi;
  logic signed [15:0] rr;
  logic signed [15:0] ri;
  logic signed [15:0] first_a;
  logic signed [15:0] first_b;
  logic signed [15:0] second_a;
  logic signed [15:0] second_b;
  logic signed [31:0] first_product;
  logic signed [31:0] second_product;
  logic signed [15:0] recohered_re;
  logic signed [15:0] recohered_im;
  logic signed [15:0] yr;
  logic signed [15:0] yr_current;
  logic signed [15:0] yi_current;
  logic signed [15:0] previous_re;
  logic signed [15:0] previous_im;

  logic signed [15:0] power_a;
  logic signed [15:0] lag_a;
  logic signed [15:0] lag_b;
  logic signed [15:0] cross_a;
  logic signed [15:0] cross_b;
  logic signed [31:0] power_product;
  logic signed [31:0] lag_product;
  logic signed [31:0] cross_product;
  logic signed [31:0] power_hold;
  logic signed [31:0] lag_hold;
  logic signed [31:0] cross_hold;

  logic signed [55:0] r0_sum;
  logic signed [55:0] r1_re_sum;
  logic signed [55:0] r1_im_sum;
  logic               r0_clk;
  logic               r1_clk;
  logic               field_clk;

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // sat_16(round_15(x))
  function automatic logic signed [15:0] round_15(input logic signed [32:0] value);
    logic signed [33:0] biased;
    logic signed [18:0] shifted;
    biased = 34'(value) + 34'sd16384;
    shifted = 19'(biased >>> 15);
    if (shifted > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (shifted < -19'sd32768) begin
      return -16'sh8000;
    end
    return 16'(shifted);
  endfunction

  // sat_32(round_4(x)) with its saturation flag
  function automatic logic [32:0] field(input logic signed [55:0] value);
    logic signed [56:0] biased;
    logic signed [52:0] shifted;
    biased = 57'(value) + 57'sd8;
    shifted = 53'(biased >>> 4);
    if (&shifted[52:31] || ~|shifted[52:31]) begin
      return {1'b0, shifted[31:0]};
    end
    return {1'b1, shifted[52], {31{~shifted[52]}}};
  endfunction

  ros_slot_counter #(
    .SHARE(SHARE)
  ) u_slot (
    .clk  (clk),
    .rst_n(rst_n),
    .phase(phase)
  );

  // half reservation
  assign reserved_count_next = reserved_count + 2'(inv_frame_start) - 2'(read_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_count <= '0;
      half_available <= 1'b0;
      unit_active <= 1'b0;
    end else begin
      reserved_count <= reserved_count_next;
      half_available <= reserved_count_next != 2'd2;
      unit_active <= reserved_count != '0 || reserved_count_next != '0 || reading || token != '0
          || trip2_reserve || trip2_done || write_pending;
    end
  end

  ros_clock_gate u_unit_gate (
    .clk        (clk),
    .enable     (unit_active),
    .test_enable(scan_mode),
    .gated_clk  (unit_clk)
  );

  // inverse outputs, held until a write slot
  assign write_now = write_pending && phase == WRITE_PHASE;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_half <= 1'b0;
    end else begin
      write_pending <= inv_out_valid || (write_pending && !write_now);
      if (write_now && write_index == 6'd63) begin
        write_half <= !write_half;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (inv_out_valid) begin
      write_first <= inv_out_first;
      write_index <= inv_out_index;
      write_re <= inv_out_re;
      write_im <= inv_out_im;
    end
  end

  // read delay of each half, counted from its first write
  for (genvar half = 0; half < 2; half++) begin : g_half
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        written[half] <= 1'b0;
        wait_count[half] <= '0;
        ready[half] <= 1'b0;
      end else if (read_start && read_half == 1'(half)) begin
        written[half] <= 1'b0;
        ready[half] <= 1'b0;
      end else if (write_now && write_first && write_half == 1'(half)) begin
        written[half] <= 1'b1;
        wait_count[half] <= 8'd1;
        ready[half] <= 1'b0;
      end else if (written[half] && !ready[half]) begin
        wait_count[half] <= wait_count[half] + 8'd1;
        ready[half] <= wait_count[half] == 8'(READ_DELAY - 1);
      end
    end
  end

  // time-order read
  assign read_start = !reading && phase == READ_PHASE && ready[read_half] && result_space;
  assign read_issue = (reading || read_start) && phase == READ_PHASE;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_half <= 1'b0;
      reading_half <= 1'b0;
      read_sample <= '0;
      trip2_reserve <= 1'b0;
    end else begin
      trip2_reserve <= read_start;
      if (read_start) begin
        reading <= 1'b1;
        read_half <= !read_half;
        reading_half <= read_half;
        read_sample <= 6'd1;
      end else if (read_issue) begin
        read_sample <= read_sample + 6'd1;
        if (read_sample == 6'd63) begin
          reading <= 1'b0;
        end
      end
    end
  end

  ros_sram_64x64 u_sram (
    .clk       (clk),
    .enable    (write_now | read_issue),
    .write     (write_now),
    .address   (write_now ? bitrev6(write_index) : (reading ? read_sample : 6'd0)),
    .write_data({write_im, write_re, write_im, write_re}),
    .write_mask(write_half ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
    .read_data (read_data)
  );

  // sample tokens, one stage per cycle after the read
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      token <= '0;
      sample_first <= '0;
      sample_second <= '0;
      sample_last <= '0;
    end else begin
      token <= {token[DEPTH-2:0], read_issue};
      sample_first <= {sample_first[DEPTH-2:0], read_start};
      sample_second <= {sample_second[DEPTH-2:0], reading && read_issue && read_sample == 6'd1};
      sample_last <= {sample_last[DEPTH-2:0], reading && read_issue && read_sample == 6'd63};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_issue) begin
      capture_half <= read_start ? read_half : reading_half;
      table_index <= reading ? read_sample : 6'd0;
    end
    if (token[0]) begin
      coefficient_index <= table_index;
    end
  end

  ros_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (token[0]),
    .test_enable(scan_mode),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= capture_half ? read_data[63:32] : read_data[31:0];
  end

  // recoherence
  assign zr = capture[15:0];
  assign zi = capture[31:16];
  assign rr = RECOHERE_RE[coefficient_index];
  assign ri = RECOHERE_IM[coefficient_index];
  assign first_a = zr;
  assign first_b = token[1] ? rr : ri;
  assign second_a = zi;
  assign second_b = token[1] ? ri : rr;

  ros_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_recohere_first (
    .clk    (unit_clk),
    .enable (|token[4:1]),
    .a      (first_a),
    .b      (first_b),
    .product(first_product)
  );

  ros_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_recohere_second (
    .clk    (unit_clk),
    .enable (|token[4:1]),
    .a      (second_a),
    .b      (second_b),
    .product(second_product)
  );

  assign recohered_re = round_15(33'(first_product) - 33'(second_product));
  assign recohered_im = round_15(33'(first_product) + 33'(second_product));

  always_ff @(posedge unit_clk) begin
    if (token[3]) begin
      yr <= recohered_re;
    end
    if (token[4]) begin
      previous_re <= yr_current;
      previous_im <= yi_current;
      yr_current <= yr;
      yi_current <= recohered_im;
    end
  end

  // power and lag products
  assign power_a = token[5] ? yr_current : yi_current;
  assign lag_a = token[5] ? yr_current : yi_current;
  assign lag_b = token[5] ? previous_re : previous_im;
  assign cross_a = token[5] ? yi_current : yr_current;
  assign cross_b = token[5] ? previous_re : previous_im;

  ros_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_power (
    .clk    (unit_clk),
    .enable (|token[8:5]),
    .a      (power_a),
    .b      (power_a),
    .product(power_product)
  );

  ros_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_lag (
    .clk    (unit_clk),
    .enable (|token[8:5]),
    .a      (lag_a),
    .b      (lag_b),
    .product(lag_product)
  );

  ros_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_cross (
    .clk    (unit_clk),
    .enable (|token[8:5]),
    .a      (cross_a),
    .b      (cross_b),
    .product(cross_product)
  );

  always_ff @(posedge unit_clk) begin
    if (token[7]) begin
      power_hold <= power_product;
      lag_hold <= lag_product;
      cross_hold <= cross_product;
    end
  end

  // trip-2 sums
  ros_clock_gate u_r0_gate (
    .clk        (unit_clk),
    .enable     (token[8]),
    .test_enable(scan_mode),
    .gated_clk  (r0_clk)
  );

  ros_saturating_accumulator #(
    .ADDEND_WIDTH(33)
  ) u_r0 (
    .clk   (r0_clk),
    .rst_n (rst_n),
    .enable(1'b1),
    .clear (sample_first[8]),
    .addend(33'(power_hold) + 33'(power_product)),
    .sum   (r0_sum)
  );

  ros_clock_gate u_r1_gate (
    .clk        (unit_clk),
    .enable     (token[8] & !sample_first[8]),
    .test_enable(scan_mode),
    .gated_clk  (r1_clk)
  );

  ros_saturating_accumulator #(
    .ADDEND_WIDTH(33)
  ) u_r1_re (
    .clk   (r1_clk),
    .rst_n (rst_n),
    .enable(1'b1),
    .clear (sample_second[8]),
    .addend(33'(lag_hold) + 33'(lag_product)),
    .sum   (r1_re_sum)
  );

  ros_saturating_accumulator #(
    .ADDEND_WIDTH(33)
  ) u_r1_im (
    .clk   (r1_clk),
    .rst_n (rst_n),
    .enable(1'b1),
    .clear (sample_second[8]),
    .addend(33'(cross_hold) - 33'(cross_product)),
    .sum   (r1_im_sum)
  );

  // fields
  ros_clock_gate u_field_gate (
    .clk        (unit_clk),
    .enable     (token[9] & sample_last[9]),
    .test_enable(scan_mode),
    .gated_clk  (field_clk)
  );

  always_ff @(posedge field_clk) begin
    logic [32:0] field_r0;
    logic [32:0] field_re;
    logic [32:0] field_im;
    field_r0 = field(r0_sum);
    field_re = field(r1_re_sum);
    field_im = field(r1_im_sum);
    trip2_fields <= {field_im[31:0], field_re[31:0], field_r0[31:0]};
    trip2_saturated <= {field_im[32], field_re[32], field_r0[32]};
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      trip2_done <= 1'b0;
    end else begin
      trip2_done <= token[9] & sample_last[9];
    end
  end

endmodule
