// 56-bit accumulator that saturates at every addition. The add and the
// overflow check close in one cycle, so the carries come from a Kogge-Stone
// prefix tree and the overflow is read from the last two carries.
module ros_saturating_accumulator #(
  parameter int ADDEND_WIDTH = 48
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           enable,
  input  logic                           clear,
  input  logic signed [ADDEND_WIDTH-1:0] addend,
  output logic signed [55:0]             sum
);

  localparam int WIDTH = 56;
  localparam int LEVELS = 6;

  logic [WIDTH-1:0] operand_a;
  logic [WIDTH-1:0] operand_b;
  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH:0]   carry;
  logic [WIDTH-1:0] raw_sum;
  logic             overflow;
  logic [WIDTH-1:0] next_sum;

  // operands
  assign operand_a = clear ? '0 : sum;
  assign operand_b = WIDTH'(addend);

  assign propagate = operand_a ^ operand_b;
  assign generate_bit = operand_a & operand_b;

  // prefix tree
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index >= SPAN) begin : g_combine
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
            | (group_propagate[level][bit_index] & group_generate[level][bit_index-SPAN]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]
            & group_propagate[level][bit_index-SPAN];
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  assign carry[0] = 1'b0;
  assign carry[WIDTH:1] = group_generate[LEVELS];
  assign raw_sum = propagate ^ carry[WIDTH-1:0];

  // saturation
  assign overflow = carry[WIDTH] ^ carry[WIDTH-1];
  assign next_sum = overflow ? {operand_a[WIDTH-1], {(WIDTH-1){~operand_a[WIDTH-1]}}} : raw_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (enable) begin
      sum <= next_sum;
    end
  end

endmodule
