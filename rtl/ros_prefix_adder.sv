// Sklansky parallel-prefix adder, sum modulo 2^WIDTH
module ros_prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  assign propagate = a ^ b;

  // The carry in enters as part of the generate of bit 0.
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, carry_in & propagate[0]};
  assign group_propagate[0] = propagate;

  // Each bit with bit `level` of its index set takes the group ending just
  // below its block of 2^level bits.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_bit
      localparam int SOURCE = ((index >> level) << level) - 1;
      if ((index >> level) % 2 == 1) begin : g_combine
        assign group_generate[level+1][index] = group_generate[level][index]
            | (group_propagate[level][index] & group_generate[level][SOURCE]);
        assign group_propagate[level+1][index] = group_propagate[level][index]
            & group_propagate[level][SOURCE];
      end else begin : g_pass
        assign group_generate[level+1][index] = group_generate[level][index];
        assign group_propagate[level+1][index] = group_propagate[level][index];
      end
    end
  end

  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;

endmodule
