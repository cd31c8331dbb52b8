// One radix-2 stage of the delay-feedback pipeline. In the first half of each
// block of 2 x DELAY positions the input goes into the channel's delay line and
// the line returns the differences of the block before; in the second half the
// input meets its partner from the line, the sum leaves and the difference goes
// back in. Each channel has its own line and position count, and a channel's
// count restarts when its frame mark (input position DELAY) arrives.
module ros_transform_stage #(
  parameter int DELAY = 32,
  parameter int FORWARD_WIDTH = 19,
  parameter bit FOLD_ROTATION = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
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
  output logic signed [23:0] out_im,
  output logic [6:0]         next_position
);

  localparam int DELAY_BIT = $clog2(DELAY);
  localparam int ROTATE_BIT = (DELAY_BIT > 0) ? DELAY_BIT - 1 : 0;

  logic                            inverse;
  logic                            forward_clock;
  logic                            inverse_clock;
  logic                            data_clock;
  logic signed [FORWARD_WIDTH-1:0] forward_head_re;
  logic signed [FORWARD_WIDTH-1:0] forward_head_im;
  logic signed [23:0]              inverse_head_re;
  logic signed [23:0]              inverse_head_im;
  logic signed [23:0]              head_re;
  logic signed [23:0]              head_im;
  logic                            pass;
  logic                            rotate;
  logic signed [24:0]              sum_re_full;
  logic signed [24:0]              sum_im_full;
  logic signed [23:0]              difference_re_minuend;
  logic signed [23:0]              difference_re_subtrahend;
  logic                            difference_re_round;
  logic signed [23:0]              difference_im_minuend;
  logic signed [23:0]              difference_im_subtrahend;
  logic signed [24:0]              difference_re_full;
  logic signed [24:0]              difference_im_full;
  logic signed [23:0]              write_re;
  logic signed [23:0]              write_im;
  logic [6:0]                      forward_count;
  logic [6:0]                      inverse_count;
  logic [6:0]                      count;
  logic                            mark;

  // Forward values are kept in FORWARD_WIDTH bits, inverse values in 24 bits
  // after a halving.
  function automatic logic signed [23:0] reduce(input logic signed [24:0] full, input logic halve);
    logic signed [FORWARD_WIDTH-1:0] forward_value;
    forward_value = full[FORWARD_WIDTH-1:0];
    reduce = halve ? full[24:1] : 24'(forward_value);
  endfunction

  assign inverse = in_step_inverse;

  // clock gates
  ros_clock_gate u_forward_gate (
    .clk        (clk),
    .enable     (in_step_forward),
    .test_enable(scan_mode),
    .gated_clk  (forward_clock)
  );

  ros_clock_gate u_inverse_gate (
    .clk        (clk),
    .enable     (in_step_inverse),
    .test_enable(scan_mode),
    .gated_clk  (inverse_clock)
  );

  ros_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (in_step),
    .test_enable(scan_mode),
    .gated_clk  (data_clock)
  );

  // delay lines
  ros_transform_delay_line #(
    .DEPTH(DELAY),
    .WIDTH(FORWARD_WIDTH)
  ) u_forward_line (
    .clk     (forward_clock),
    .write_re(write_re[FORWARD_WIDTH-1:0]),
    .write_im(write_im[FORWARD_WIDTH-1:0]),
    .head_re (forward_head_re),
    .head_im (forward_head_im)
  );

  ros_transform_delay_line #(
    .DEPTH(DELAY),
    .WIDTH(24)
  ) u_inverse_line (
    .clk     (inverse_clock),
    .write_re(write_re),
    .write_im(write_im),
    .head_re (inverse_head_re),
    .head_im (inverse_head_im)
  );

  // Each channel's own step flag picks its line, and the operand swaps below
  // use the flags alternately, to split the select load between two flops.
  assign head_re = ({24{in_step_inverse}} & inverse_head_re) | ({24{in_step_forward}} & 24'(forward_head_re));
  assign head_im = ({24{in_step_inverse}} & inverse_head_im) | ({24{in_step_forward}} & 24'(forward_head_im));

  // block half
  assign pass = in_position[6] | ~in_position[DELAY_BIT];
  assign rotate = FOLD_ROTATION & in_position[ROTATE_BIT];

  // sum, rounded for inverse frames
  ros_prefix_adder #(
    .WIDTH(25)
  ) u_sum_re (
    .a       (25'(head_re)),
    .b       (25'(in_re)),
    .carry_in(inverse),
    .sum     (sum_re_full)
  );

  ros_prefix_adder #(
    .WIDTH(25)
  ) u_sum_im (
    .a       (25'(head_im)),
    .b       (25'(in_im)),
    .carry_in(inverse),
    .sum     (sum_im_full)
  );

  // The -j (or +j) rotation of a difference is made by taking the other part
  // in the other order. An inverse part that this negates is not rounded,
  // since -round_1(y) is floor(-y / 2).
  always_comb begin
    if (rotate) begin
      difference_re_minuend = in_step_forward ? head_im : in_im;
      difference_re_subtrahend = in_step_inverse ? head_im : in_im;
      difference_re_round = 1'b0;
      difference_im_minuend = in_step_inverse ? head_re : in_re;
      difference_im_subtrahend = in_step_forward ? head_re : in_re;
    end else begin
      difference_re_minuend = head_re;
      difference_re_subtrahend = in_re;
      difference_re_round = inverse;
      difference_im_minuend = head_im;
      difference_im_subtrahend = in_im;
    end
  end

  ros_transform_subtractor #(
    .WIDTH(25)
  ) u_difference_re (
    .a         (25'(difference_re_minuend)),
    .b         (25'(difference_re_subtrahend)),
    .round_bit (difference_re_round),
    .difference(difference_re_full)
  );

  ros_transform_subtractor #(
    .WIDTH(25)
  ) u_difference_im (
    .a         (25'(difference_im_minuend)),
    .b         (25'(difference_im_subtrahend)),
    .round_bit (inverse),
    .difference(difference_im_full)
  );

  assign write_re = pass ? in_re : reduce(difference_re_full, !in_step_forward);
  assign write_im = pass ? in_im : reduce(difference_im_full, !in_step_forward);

  // position count
  assign count = ({7{in_step_inverse}} & inverse_count) | ({7{in_step_forward}} & forward_count);
  assign mark = in_position == 7'(DELAY);
  assign next_position = mark ? 7'd0 : count[6] ? count : count + 7'd1;

  always_ff @(posedge forward_clock or negedge rst_n) begin
    if (!rst_n) begin
      forward_count <= 7'd64;
    end else begin
      forward_count <= next_position;
    end
  end

  always_ff @(posedge inverse_clock or negedge rst_n) begin
    if (!rst_n) begin
      inverse_count <= 7'd64;
    end else begin
      inverse_count <= next_position;
    end
  end

  // stage output
  always_ff @(posedge data_clock) begin
    out_position <= next_position;
    out_re <= pass ? head_re : reduce(sum_re_full, inverse);
    out_im <= pass ? head_im : reduce(sum_im_full, inverse);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_step <= 1'b0;
      out_step_forward <= 1'b0;
      out_step_inverse <= 1'b0;
    end else begin
      out_step <= in_step;
      out_step_forward <= in_step_forward;
      out_step_inverse <= in_step_inverse;
    end
  end

endmodule
