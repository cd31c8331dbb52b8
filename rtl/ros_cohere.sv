// Cohere and window. Each sample is multiplied by its cohere table entry and
// rounded to 18 bits, five cycles after it arrives. Two multipliers serve the
// four products, the real pair in the first cycle and the imaginary pair in
// the next. The real pair takes the negated imaginary coefficient, so one adder
// forms both sums without a subtraction. The coefficient operands are
// registers that change between the passes, so no select sits before the
// multipliers.
module ros_cohere #(
  parameter int SHARE = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,

  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic [5:0]         sample_index,
  input  logic [15:0]        sample_i,
  input  logic [15:0]        sample_q,

  output logic               fwd_in_valid,
  output logic               fwd_in_first,
  output logic signed [17:0] fwd_in_re,
  output logic signed [17:0] fwd_in_im
);

  import ros_tables_pkg::COHERE_RE;
  import ros_tables_pkg::COHERE_IM;

  typedef logic signed [15:0] table_t [64];

  function automatic table_t negate(table_t entries);
    table_t negated;
    for (int n = 0; n < 64; n++) begin
      negated[n] = -entries[n];
    end
    return negated;
  endfunction

  // No imaginary entry is -32768, so the negated table fits in 16 bits.
  localparam table_t COHERE_IM_NEGATED = negate(COHERE_IM);

  // Stage flags
  // stage_valid[k] marks cycle k + 1 after the sample arrived.
  logic [3:0] stage_valid;
  logic [3:0] stage_first;
  logic       multiply_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 4'd0;
      stage_first <= 4'd0;
      multiply_enable <= 1'b0;
      fwd_in_valid <= 1'b0;
      fwd_in_first <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], sample_valid};
      stage_first <= {stage_first[2:0], sample_valid & sample_first};
      multiply_enable <= sample_valid | stage_valid[0] | stage_valid[1];
      fwd_in_valid <= stage_valid[3];
      fwd_in_first <= stage_first[3];
    end
  end

  // Operands, held still between samples
  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] coefficient_im;
  logic               operand_clock;

  ros_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_mode),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_i <= sample_i;
    operand_q <= sample_q;
    coefficient_im <= COHERE_IM[sample_index];
  end

  // Coefficients of each pass
  // First pass cr and -ci, second pass ci and cr.
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;
  logic               coefficient_clock;

  ros_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (sample_valid | stage_valid[0]),
    .test_enable (scan_mode),
    .gated_clk   (coefficient_clock)
  );

  always_ff @(posedge coefficient_clock) begin
    if (sample_valid) begin
      coefficient_i <= COHERE_RE[sample_index];
      coefficient_q <= COHERE_IM_NEGATED[sample_index];
    end else begin
      coefficient_i <= coefficient_im;
      coefficient_q <= coefficient_i;
    end
  end

  // Shared products
  // Both multipliers stop clocking between samples.
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               multiply_clock;

  ros_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_enable),
    .test_enable (scan_mode),
    .gated_clk   (multiply_clock)
  );

  ros_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier_i (
    .clk     (multiply_clock),
    .enable  (1'b1),
    .a       (operand_i),
    .b       (coefficient_i),
    .product (product_i)
  );

  ros_multiplier #(
    .A_WIDTH (16),
    .B_WIDTH (16)
  ) u_multiplier_q (
    .clk     (multiply_clock),
    .enable  (1'b1),
    .a       (operand_q),
    .b       (coefficient_q),
    .product (product_q)
  );

  // Sum, round and saturate
  // The rounding constant joins the two products in one carry-save row.
  localparam logic [32:0] ROUNDING = 33'd4096;

  logic [32:0]        wide_i;
  logic [32:0]        wide_q;
  logic [32:0]        row_sum;
  logic [32:0]        row_carry;
  logic [32:0]        sum;
  logic signed [19:0] rounded;
  logic signed [17:0] saturated;

  assign wide_i = 33'(product_i);
  assign wide_q = 33'(product_q);
  assign row_sum = wide_i ^ wide_q ^ ROUNDING;
  assign row_carry = {(wide_i[31:0] & wide_q[31:0]) | ((wide_i[31:0] | wide_q[31:0]) & ROUNDING[31:0]), 1'b0};

  ros_prefix_adder #(
    .WIDTH (33)
  ) u_adder (
    .a        (row_sum),
    .b        (row_carry),
    .carry_in (1'b0),
    .sum      (sum)
  );

  assign rounded = sum[32:13];

  always_comb begin
    if (rounded[19:17] == 3'b000 || rounded[19:17] == 3'b111) begin
      saturated = rounded[17:0];
    end else if (rounded[19]) begin
      saturated = -18'sd131072;
    end else begin
      saturated = 18'sd131071;
    end
  end

  // Output registers
  logic               real_clock;
  logic               output_clock;
  logic signed [17:0] real_part;

  ros_clock_gate u_real_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_mode),
    .gated_clk   (real_clock)
  );

  always_ff @(posedge real_clock) begin
    real_part <= saturated;
  end

  ros_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (scan_mode),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    fwd_in_re <= real_part;
    fwd_in_im <= saturated;
  end

endmodule
