// General rotation by W64^e after stage 3, e = (p & 7) bitrev3(p >> 3). Three
// products give the four: with k1 = C (a + b), k2 = b (C - S) and
// k3 = a (C + S) the result is re = round_14(k1 - k2), im = round_14(k1 - k3).
// Inverse frames take the conjugate, -S in place of S, by swapping C - S and
// C + S. The coefficients are looked up from the stage's next position and
// registered beside its output, the products take two levels and the
// differences with round_14 a third.
module ros_transform_twiddle_rotator #(
  parameter int FORWARD_WIDTH = 21
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               lookup_step,
  input  logic               lookup_inverse,
  input  logic [6:0]         lookup_position,
  input  logic               in_step,
  input  logic               in_step_forward,
  input  logic               in_step_inverse,
  input  logic [6:0]         in_position,
  input  logic signed [23:0] in_re,
  input  logic signed [23:0] in_im,
  output logic               out_step,
  output logic               out_step_forward,
  output logic               out_step_inverse,
  output logic [6:0]         out_position,
  output logic signed [23:0] out_re,
  output logic signed [23:0] out_im
);

  import ros_tables_pkg::TWIDDLE_RE;
  import ros_tables_pkg::TWIDDLE_IM;

  localparam logic signed [41:0] HALF = 42'sd8192;

  function automatic logic [63:0][15:0] combined_table(input logic add_sine);
    for (int entry = 0; entry < 64; entry++) begin
      combined_table[entry] = add_sine ? TWIDDLE_RE[entry] + TWIDDLE_IM[entry] : TWIDDLE_RE[entry] - TWIDDLE_IM[entry];
    end
  endfunction

  localparam logic [63:0][15:0] COSINE_MINUS_SINE = combined_table(1'b0);
  localparam logic [63:0][15:0] COSINE_PLUS_SINE = combined_table(1'b1);

  logic [5:0]                exponent;
  logic                      lookup_clock;
  logic                      product_clock;
  logic                      output_clock;
  logic                      product_enable;
  logic signed [15:0]        cosine;
  logic signed [15:0]        cosine_minus_sine;
  logic signed [15:0]        cosine_plus_sine;
  logic [24:0]               operand_sum;
  logic signed [40:0]        sum_cosine;
  logic signed [39:0]        imag_difference;
  logic signed [39:0]        real_sum;
  logic                      first_step;
  logic                      first_step_forward;
  logic                      first_step_inverse;
  logic [6:0]                first_position;
  logic                      second_step;
  logic                      second_step_forward;
  logic                      second_step_inverse;
  logic [6:0]                second_position;
  logic signed [41:0]        total_re;
  logic signed [41:0]        total_im;

  function automatic logic signed [23:0] reduce(input logic signed [41:0] total, input logic keep);
    logic signed [23:0]              value;
    logic signed [FORWARD_WIDTH-1:0] forward_value;
    value = total[37:14];
    forward_value = value[FORWARD_WIDTH-1:0];
    reduce = keep ? value : 24'(forward_value);
  endfunction

  // coefficient lookup
  assign exponent = {3'd0, lookup_position[2:0]} * {3'd0, lookup_position[3], lookup_position[4], lookup_position[5]};

  ros_clock_gate u_lookup_gate (
    .clk        (clk),
    .enable     (lookup_step),
    .test_enable(scan_mode),
    .gated_clk  (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    cosine <= TWIDDLE_RE[exponent];
    cosine_minus_sine <= lookup_inverse ? COSINE_PLUS_SINE[exponent] : COSINE_MINUS_SINE[exponent];
    cosine_plus_sine <= lookup_inverse ? COSINE_MINUS_SINE[exponent] : COSINE_PLUS_SINE[exponent];
  end

  // products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_enable <= 1'b0;
    end else begin
      product_enable <= lookup_step | in_step;
    end
  end

  ros_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_enable),
    .test_enable(scan_mode),
    .gated_clk  (product_clock)
  );

  ros_prefix_adder #(
    .WIDTH(25)
  ) u_operand_adder (
    .a       (25'(in_re)),
    .b       (25'(in_im)),
    .carry_in(1'b0),
    .sum     (operand_sum)
  );

  ros_multiplier #(
    .A_WIDTH(25),
    .B_WIDTH(16)
  ) u_sum_cosine (
    .clk    (product_clock),
    .enable (1'b1),
    .a      (operand_sum),
    .b      (cosine),
    .product(sum_cosine)
  );

  ros_multiplier #(
    .A_WIDTH(24),
    .B_WIDTH(16)
  ) u_imag_difference (
    .clk    (product_clock),
    .enable (1'b1),
    .a      (in_im),
    .b      (cosine_minus_sine),
    .product(imag_difference)
  );

  ros_multiplier #(
    .A_WIDTH(24),
    .B_WIDTH(16)
  ) u_real_sum (
    .clk    (product_clock),
    .enable (1'b1),
    .a      (in_re),
    .b      (cosine_plus_sine),
    .product(real_sum)
  );

  // The positions ride on the product clock, which ticks whenever a sample
  // is in either product level.
  always_ff @(posedge product_clock) begin
    first_position <= in_position;
    second_position <= first_position;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_step <= 1'b0;
      first_step_forward <= 1'b0;
      first_step_inverse <= 1'b0;
      second_step <= 1'b0;
      second_step_forward <= 1'b0;
      second_step_inverse <= 1'b0;
      out_step <= 1'b0;
      out_step_forward <= 1'b0;
      out_step_inverse <= 1'b0;
    end else begin
      first_step <= in_step;
      first_step_forward <= in_step_forward;
      first_step_inverse <= in_step_inverse;
      second_step <= first_step;
      second_step_forward <= first_step_forward;
      second_step_inverse <= first_step_inverse;
      out_step <= second_step;
      out_step_forward <= second_step_forward;
      out_step_inverse <= second_step_inverse;
    end
  end

  // sums
  assign total_re = 42'(sum_cosine) - 42'(imag_difference) + HALF;
  assign total_im = 42'(sum_cosine) - 42'(real_sum) + HALF;

  ros_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (second_step),
    .test_enable(scan_mode),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_position <= second_position;
    out_re <= reduce(total_re, second_step_inverse);
    out_im <= reduce(total_im, second_step_inverse);
  end

endmodule
