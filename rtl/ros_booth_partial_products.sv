// Radix-4 Booth partial products of a signed product, as rows for a
// carry-save tree. Each row's sign is inverted and the ones this takes away
// are returned in a constant row, so no row needs sign extension. The +1 of a
// negated row rides in the empty low bits of the next row.
module ros_booth_partial_products #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH,
  parameter int ROWS = (B_WIDTH + 1) / 2 + ((2 * ((B_WIDTH + 1) / 2 - 1) < A_WIDTH) ? 1 : 2)
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [ROWS-1:0][WIDTH-1:0] rows
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int LAST_NEGATE = 2 * (DIGITS - 1);

  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] ones;
    ones = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (2 * digit + ROW_WIDTH - 1 < WIDTH) begin
        ones = ones - (WIDTH'(1) << (2 * digit + ROW_WIDTH - 1));
      end
    end
    return ones;
  endfunction

  logic [2*DIGITS:0] multiplier_bits;
  logic [DIGITS-1:0] negative;

  assign multiplier_bits = {(2 * DIGITS)'(signed'(b)), 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]           triplet;
    logic                 single;
    logic                 double;
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] selected;
    logic [WIDTH-1:0]     placed;
    logic [WIDTH-1:0]     carried;

    // recoding
    assign triplet = multiplier_bits[2*digit+2:2*digit];
    assign single = triplet[1] ^ triplet[0];
    assign double = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
    assign negative[digit] = triplet[2];

    // selection
    assign magnitude = single ? {a[A_WIDTH-1], a} : double ? {a, 1'b0} : '0;
    assign selected = magnitude ^ {ROW_WIDTH{triplet[2]}};
    assign placed = WIDTH'({~selected[ROW_WIDTH-1], selected[ROW_WIDTH-2:0]}) << (2 * digit);

    if (digit > 0) begin : g_carried
      assign carried = WIDTH'(negative[digit-1]) << (2 * digit - 2);
    end else begin : g_first
      assign carried = '0;
    end

    assign rows[digit] = placed | carried;
  end

  // The constant has no ones below A_WIDTH, so the last +1 can share its row
  // when it falls there.
  if (LAST_NEGATE < A_WIDTH) begin : g_shared
    assign rows[DIGITS] = sign_constant() | (WIDTH'(negative[DIGITS-1]) << LAST_NEGATE);
  end else begin : g_separate
    assign rows[DIGITS] = sign_constant();
    assign rows[DIGITS+1] = WIDTH'(negative[DIGITS-1]) << LAST_NEGATE;
  end

endmodule
