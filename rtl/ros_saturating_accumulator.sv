// 56-bit accumulator that saturates at every addition. The add and the
// overflow check close in one cycle. The carries of the addend's width come
// from a Kogge-Stone prefix tree, and the bits above it only count up or down
// by one, using all-ones and all-zeros prefixes of the sum itself.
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
  localparam int LOW = ADDEND_WIDTH;
  localparam int LEVELS = $clog2(LOW);

  logic [LOW-1:0]   propagate;
  logic [LOW-1:0]   generate_bit;
  logic [LOW-1:0]   group_generate [LEVELS+1];
  logic [LOW-1:0]   group_propagate [LEVELS+1];
  logic [LOW:0]     carry;
  logic [LOW-1:0]   low_sum;
  logic [WIDTH-1:LOW] ones_below;
  logic [WIDTH-1:LOW] zeros_below;
  logic             count_up;
  logic             count_down;
  logic [WIDTH-1:LOW] high_sum;
  logic             overflow;
  logic [WIDTH-1:0] saturated;
  logic [WIDTH-1:0] next_sum;

  // addend width
  assign propagate = sum[LOW-1:0] ^ addend;
  assign generate_bit = sum[LOW-1:0] & addend;

  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar bit_index = 0; bit_index < LOW; bit_index++) begin : g_bit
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
  assign carry[LOW:1] = group_generate[LEVELS];
  assign low_sum = propagate ^ carry[LOW-1:0];

  // bits above, +1, 0 or -1
  // The sign-extended addend adds all ones above its width, so the carry out
  // of the low part decides between the sum, its increment and its decrement.
  assign ones_below[LOW] = 1'b1;
  assign zeros_below[LOW] = 1'b1;

  for (genvar bit_index = LOW + 1; bit_index < WIDTH; bit_index++) begin : g_high
    assign ones_below[bit_index] = &sum[bit_index-1:LOW];
    assign zeros_below[bit_index] = ~|sum[bit_index-1:LOW];
  end

  assign count_up = !addend[LOW-1] && carry[LOW];
  assign count_down = addend[LOW-1] && !carry[LOW];
  assign high_sum = sum[WIDTH-1:LOW] ^ ((count_up ? ones_below : '0) | (count_down ? zeros_below : '0));

  // saturation
  assign overflow = (count_up && !sum[WIDTH-1] && ones_below[WIDTH-1])
      || (count_down && sum[WIDTH-1] && zeros_below[WIDTH-1]);
  assign saturated = overflow ? {sum[WIDTH-1], {(WIDTH-1){~sum[WIDTH-1]}}} : {high_sum, low_sum};

  // Clear selects the addend after the adder instead of zeroing the operand,
  // which keeps its wide fanout off the carry path. The addend must be
  // narrower than 56 bits, so that sat56(0 + addend) is the addend itself.
  assign next_sum = clear ? WIDTH'(addend) : saturated;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else if (enable) begin
      sum <= next_sum;
    end
  end

endmodule
