// Velocity bin, notch pass and notch decision of one dwell. The angle of R1_1
// is found by a six-step binary search over the bin boundaries, then the 32
// bins about the opposite bin are read back from the bank to sum the power
// kept by each notch, and the two threshold products decide the notch.
module ros_spectral_decision #(
  parameter int SHARE = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               start,
  input  logic signed [55:0] r0_sum,
  input  logic signed [55:0] r1_re_sum,
  input  logic signed [55:0] r1_im_sum,
  input  logic [15:0]        censor_threshold,
  input  logic [15:0]        half_threshold,
  output logic               read_valid,
  output logic [5:0]         read_address,
  input  logic signed [23:0] read_re,
  input  logic signed [23:0] read_im,
  output logic               done,
  output logic [5:0]         velocity,
  output logic               half,
  output logic               censored,
  output logic [95:0]        fields,
  output logic [2:0]         saturated
);

  import ros_tables_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    SHIFT,
    NORMALIZE,
    SEARCH,
    NOTCH,
    DECIDE
  } state_t;

  state_t state;

  logic [5:0]  shift_r1;
  logic [5:0]  shift_r0;
  logic [23:0] scaled_r0;
  logic [27:0] scaled_r0_16;

  logic signed [23:0] shifted_re;
  logic signed [23:0] shifted_im;
  logic               negate;
  logic signed [24:0] vector_re;
  logic signed [24:0] vector_im;
  logic               lower_half;

  logic [3:0] search_cycle;
  logic [6:0] step_size;
  logic [6:0] count;
  logic [6:0] count_next;
  logic [6:0] present_size;
  logic       step_fits;
  logic       at_or_beyond;
  logic       step_taken;
  logic [4:0] taken_index;
  logic [4:0] kept_index;
  logic signed [15:0] taken_cosine;
  logic signed [15:0] taken_sine;
  logic signed [15:0] kept_cosine;
  logic signed [15:0] kept_sine;
  logic signed [15:0] boundary_cosine;
  logic signed [15:0] boundary_sine;

  logic [4:0]  notch_offset;
  logic [1:0]  pace;
  logic        read_done;
  logic [5:0]  read_token;
  logic [5:0]  read_inner;
  logic [5:0]  read_last;
  logic [46:0] square_hold;
  logic [47:0] square_sum;
  logic [33:0] power;
  logic [38:0] half_power;
  logic [37:0] quarter_power;

  logic [1:0]  decide_cycle;
  logic        censor_test;
  logic        result_load;
  logic        result_clk;

  logic signed [24:0] first_a;
  logic signed [23:0] first_b;
  logic signed [48:0] first_product;
  logic signed [24:0] second_a;
  logic signed [15:0] second_b;
  logic signed [40:0] second_product;

  logic [95:0] next_fields;
  logic [2:0]  next_saturated;

  // leading position above bit 23, zero when the value already fits
  function automatic logic [5:0] excess_shift(input logic [31:0] flags);
    logic [15:0] level_8;
    logic [7:0]  level_4;
    logic [3:0]  level_2;
    logic [4:0]  position;
    position[4] = |flags[31:16];
    level_8 = position[4] ? flags[31:16] : flags[15:0];
    position[3] = |level_8[15:8];
    level_4 = position[3] ? level_8[15:8] : level_8[7:0];
    position[2] = |level_4[7:4];
    level_2 = position[2] ? level_4[7:4] : level_4[3:0];
    position[1] = |level_2[3:2];
    position[0] = position[1] ? level_2[3] : level_2[1];
    return (|flags) ? 6'(position) + 6'd1 : 6'd0;
  endfunction

  // sat_32 with its flag in bit 32
  function automatic logic [32:0] saturate_field(input logic signed [55:0] value);
    if (&value[55:31] || ~|value[55:31]) begin
      return {1'b0, value[31:0]};
    end
    return {1'b1, value[55], {31{~value[55]}}};
  endfunction

  function automatic logic signed [55:0] round_14(input logic signed [55:0] value);
    logic signed [56:0] biased;
    biased = 57'(value) + 57'sd8192;
    return 56'(biased >>> 14);
  endfunction

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_cycle <= '0;
      notch_offset <= '0;
      pace <= '0;
      read_done <= 1'b0;
      read_token <= '0;
      read_inner <= '0;
      read_last <= '0;
      decide_cycle <= '0;
      result_load <= 1'b0;
      done <= 1'b0;
    end else begin
      read_token <= {read_token[4:0], read_valid};
      read_inner <= {read_inner[4:0], notch_offset[4] ^ notch_offset[3]};
      read_last <= {read_last[4:0], read_valid && notch_offset == 5'd31};
      result_load <= state == DECIDE && decide_cycle == 2'd2;
      done <= result_load;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SHIFT;
          end
        end
        SHIFT: begin
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          state <= SEARCH;
          search_cycle <= '0;
        end
        SEARCH: begin
          search_cycle <= search_cycle + 4'd1;
          if (search_cycle == 4'd12) begin
            state <= NOTCH;
            notch_offset <= '0;
            pace <= '0;
            read_done <= 1'b0;
          end
        end
        NOTCH: begin
          if (pace == 2'(SHARE - 1)) begin
            pace <= '0;
          end else begin
            pace <= pace + 2'd1;
          end
          if (read_valid) begin
            notch_offset <= notch_offset + 5'd1;
            read_done <= notch_offset == 5'd31;
          end
          if (read_last[5]) begin
            state <= DECIDE;
            decide_cycle <= '0;
          end
        end
        DECIDE: begin
          decide_cycle <= decide_cycle + 2'd1;
          if (decide_cycle == 2'd3) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // normalization of R1_1 and R0_1
  always_ff @(posedge clk) begin
    if (state == SHIFT) begin
      shift_r1 <= excess_shift(32'(r1_re_sum[55:24] ^ r1_re_sum[54:23]) | 32'(r1_im_sum[55:24] ^ r1_im_sum[54:23]));
      shift_r0 <= excess_shift(r0_sum[55:24]);
    end
  end

  assign shifted_re = 24'(r1_re_sum >>> shift_r1);
  assign shifted_im = 24'(r1_im_sum >>> shift_r1);
  assign negate = shifted_im[23] | (shifted_im == '0 & shifted_re[23]);

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      vector_re <= negate ? -25'(shifted_re) : 25'(shifted_re);
      vector_im <= negate ? -25'(shifted_im) : 25'(shifted_im);
      lower_half <= negate;
      scaled_r0 <= 24'(r0_sum >> shift_r0);
    end
  end

  // Boundary search, one step every two cycles. The comparison of a step's
  // products must present the next boundary in the same cycle, so the
  // coefficients of both possible next boundaries are looked up a cycle ahead
  // and the comparison only selects between them.
  assign at_or_beyond = first_product >= 49'(second_product);
  assign step_taken = step_fits && at_or_beyond;
  assign count_next = step_taken ? count + step_size : count;
  assign present_size = step_size >> 1;
  assign taken_index = 5'(count + step_size + present_size - 7'd1);
  assign kept_index = 5'(count + present_size - 7'd1);

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      step_fits <= 1'b0;
      kept_cosine <= BOUNDARY_RE[31];
      kept_sine <= BOUNDARY_IM[31];
    end else if (state == SEARCH && search_cycle[0]) begin
      step_fits <= (count + step_size) <= 7'd32;
      taken_cosine <= BOUNDARY_RE[taken_index];
      taken_sine <= BOUNDARY_IM[taken_index];
      kept_cosine <= BOUNDARY_RE[kept_index];
      kept_sine <= BOUNDARY_IM[kept_index];
    end
  end

  assign boundary_cosine = step_taken ? taken_cosine : kept_cosine;
  assign boundary_sine = step_taken ? taken_sine : kept_sine;

  always_ff @(posedge clk) begin
    if (state == NORMALIZE) begin
      count <= '0;
      step_size <= 7'd64;
    end else if (state == SEARCH && !search_cycle[0]) begin
      count <= count_next;
      step_size <= present_size;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH && search_cycle == 4'd12) begin
      velocity <= 6'(count_next) + {lower_half, 5'd0};
    end
  end

  // notch pass, 32 bins from o - 16, one every SHARE cycles
  assign read_valid = state == NOTCH && !read_done && pace == '0;
  assign read_address = velocity + 6'd16 + 6'(notch_offset);

  assign square_sum = {1'b0, square_hold} + 48'(unsigned'(first_product[47:0])) + 48'd8192;
  always_ff @(posedge clk) begin
    if (read_token[3]) begin
      square_hold <= first_product[46:0];
    end
    if (read_token[4]) begin
      power <= square_sum[47:14];
    end
  end

  always_ff @(posedge clk) begin
    if (state == SEARCH) begin
      half_power <= '0;
      quarter_power <= '0;
    end else if (read_token[5]) begin
      half_power <= half_power + 39'(power);
      if (read_inner[5]) begin
        quarter_power <= quarter_power + 38'(power);
      end
    end
  end

  // threshold products and decision
  assign scaled_r0_16 = {scaled_r0, 4'd0};

  always_ff @(posedge clk) begin
    if (state == DECIDE && decide_cycle == 2'd2) begin
      censor_test <= 49'(scaled_r0_16) > first_product;
    end
  end

  // shared multipliers
  always_comb begin
    first_a = vector_im;
    first_b = 24'(boundary_cosine);
    if (state == NOTCH) begin
      first_a = read_token[1] ? 25'(read_re) : 25'(read_im);
      first_b = read_token[1] ? read_re : read_im;
    end else if (state == DECIDE) begin
      first_a = decide_cycle[0] ? {1'b0, 24'(half_power >> shift_r0)} : {1'b0, 24'(quarter_power >> shift_r0)};
      first_b = decide_cycle[0] ? {8'd0, half_threshold} : {8'd0, censor_threshold};
    end
  end

  assign second_a = vector_re;
  assign second_b = boundary_sine;

  ros_multiplier #(
    .A_WIDTH(25),
    .B_WIDTH(24)
  ) u_first (
    .clk    (clk),
    .enable (state != IDLE),
    .a      (first_a),
    .b      (first_b),
    .product(first_product)
  );

  ros_multiplier #(
    .A_WIDTH(25),
    .B_WIDTH(16)
  ) u_second (
    .clk    (clk),
    .enable (state == SEARCH),
    .a      (second_a),
    .b      (second_b),
    .product(second_product)
  );

  // results
  always_comb begin
    logic [32:0] field_r0;
    logic [32:0] field_re;
    logic [32:0] field_im;
    field_r0 = saturate_field(r0_sum);
    field_re = saturate_field(round_14(r1_re_sum));
    field_im = saturate_field(round_14(r1_im_sum));
    next_fields = {field_im[31:0], field_re[31:0], field_r0[31:0]};
    next_saturated = {field_im[32], field_re[32], field_r0[32]};
  end

  ros_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (result_load),
    .test_enable(scan_mode),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    censored <= censor_test;
    half <= !censor_test && 49'(scaled_r0_16) <= first_product;
    fields <= next_fields;
    saturated <= next_saturated;
  end

endmodule
