// Signed multiplier in two levels: radix-4 Booth rows reduced by a
// carry-save tree into a sum and a carry row, then a Sklansky adder. Both
// levels advance only with enable.
module ros_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 16
) (
  input  logic                               clk,
  input  logic                               enable,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS = (B_WIDTH + 1) / 2 + ((2 * ((B_WIDTH + 1) / 2 - 1) < A_WIDTH) ? 1 : 2);

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [WIDTH-1:0]           tree_sum;
  logic [WIDTH-1:0]           tree_carry;
  logic [WIDTH-1:0]           sum_q;
  logic [WIDTH-1:0]           carry_q;
  logic [WIDTH-1:0]           total;

  // partial products
  ros_booth_partial_products #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH),
    .WIDTH  (WIDTH),
    .ROWS   (ROWS)
  ) u_partial_products (
    .a   (a),
    .b   (b),
    .rows(rows)
  );

  ros_booth_compressor_tree #(
    .ROWS (ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      sum_q <= tree_sum;
      carry_q <= tree_carry;
    end
  end

  // final addition
  ros_prefix_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a       (sum_q),
    .b       (carry_q),
    .carry_in(1'b0),
    .sum     (total)
  );

  always_ff @(posedge clk) begin
    if (enable) begin
      product <= total;
    end
  end

endmodule
