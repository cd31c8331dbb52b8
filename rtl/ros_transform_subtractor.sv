// Difference a - b + round_bit. The two's complement +1 takes the carry in,
// so the rounding bit enters bit 0 through a row of half adders.
module ros_transform_subtractor #(
  parameter int WIDTH = 25
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             round_bit,
  output logic [WIDTH-1:0] difference
);

  logic [WIDTH-1:0] complement;
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  assign complement = ~b;
  assign partial_sum = a ^ complement ^ WIDTH'(round_bit);
  assign partial_carry = (a & complement) | ({WIDTH{round_bit}} & WIDTH'(a[0] | complement[0]));

  ros_prefix_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a       (partial_sum),
    .b       ({partial_carry[WIDTH-2:0], 1'b0}),
    .carry_in(1'b1),
    .sum     (difference)
  );

endmodule
