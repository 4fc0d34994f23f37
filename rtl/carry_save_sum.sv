// Multi-operand sum through a carry-save tree

module carry_save_sum #(
  parameter int ROWS  = 4,
  parameter int WIDTH = 16
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum_row,
  output logic [WIDTH-1:0] carry_row,
  output logic [WIDTH-1:0] sum
);

  // Count the rows left after each level of 3:2 compressors
  function automatic int rows_after(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(input int count);
    int left;
    int levels;
    left   = count;
    levels = 0;
    while (left > 2) begin
      left   = rows_after(left);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];

  // Compress groups of three rows into a sum row and a carry row, and pass the rest down
  always_comb begin
    int left;
    for (int level = 0; level <= LEVELS; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[level][r] = '0;
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      tree[0][r] = rows[WIDTH*r +: WIDTH];
    end
    left = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < left / 3; group++) begin
        tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
        tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                   | (tree[level][3*group] & tree[level][3*group+2])
                                   | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
      end
      for (int r = 0; r < left % 3; r++) begin
        tree[level+1][2*(left/3)+r] = tree[level][3*(left/3)+r];
      end
      left = rows_after(left);
    end
  end

  assign sum_row   = tree[LEVELS][0];
  assign carry_row = tree[LEVELS][1];
  assign sum       = sum_row + carry_row;

endmodule
