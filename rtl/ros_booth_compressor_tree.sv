// Carry-save reduction of ROWS rows to a sum and a carry row with levels of
// full adders, modulo 2^WIDTH
module ros_booth_compressor_tree #(
  parameter int ROWS = 10,
  parameter int WIDTH = 40
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_input
    assign level_rows[0][row] = rows[row];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(level);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = level_rows[level][3*group];
      assign y = level_rows[level][3*group+1];
      assign z = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group] = x ^ y ^ z;
      assign majority = (x & y) | (x & z) | (y & z);
      assign level_rows[level+1][2*group+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign level_rows[level+1][2*GROUPS+row-3*GROUPS] = level_rows[level][row];
    end

    for (genvar row = rows_at(level + 1); row < ROWS; row++) begin : g_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];

  if (rows_at(LEVELS) > 1) begin : g_carry
    assign carry = level_rows[LEVELS][1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
