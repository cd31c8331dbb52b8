// Shift line of complex words on a channel's gated clock
module ros_transform_delay_line #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 24
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] write_re,
  input  logic signed [WIDTH-1:0] write_im,
  output logic signed [WIDTH-1:0] head_re,
  output logic signed [WIDTH-1:0] head_im
);

  logic [2*WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= {write_im, write_re};
  end

  for (genvar index = 1; index < DEPTH; index++) begin : g_shift
    always_ff @(posedge clk) begin
      line[index] <= line[index-1];
    end
  end

  assign head_re = line[DEPTH-1][WIDTH-1:0];
  assign head_im = line[DEPTH-1][2*WIDTH-1:WIDTH];

endmodule
