// Booth product sum in carry-save form

module booth_product_sum #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter int WIDTH              = 34,
  parameter bit SUBTRACT           = 1'b0,
  parameter int ROUND_BIT          = 13
) (
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand0,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier0,
  input  logic signed [MULTIPLICAND_WIDTH-1:0] multiplicand1,
  input  logic signed [MULTIPLIER_WIDTH-1:0]   multiplier1,
  output logic [1:0][WIDTH-1:0]                rows
);

  localparam int DIGITS = MULTIPLIER_WIDTH / 2;
  localparam int ROWS   = 2 * DIGITS + 1;

  // Count the 3:2 levels down to two rows
  function automatic int level_total(input int first_count);
    int count;
    int levels;
    count  = first_count;
    levels = 0;
    while (count > 2) begin
      count  = 2 * (count / 3) + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_total(ROWS);

  logic [WIDTH-1:0] tree [0:LEVELS][0:ROWS-1];

  // Each radix-4 digit (-2 to 2) gives one row, so the four low and four high digits of a 16-bit multiplier
  // are its two 16x8 halves. A negative row is inverted, and its +1 goes into a free low column of the next
  // row of the same product, or into the last row for the top digit.
  always_comb begin
    logic [MULTIPLIER_WIDTH:0] extended [0:1];
    logic [WIDTH-1:0]          operand [0:1];
    logic [DIGITS-1:0]         negative [0:1];
    logic                      one;
    logic                      two;
    logic [WIDTH-1:0]          magnitude;
    logic [WIDTH-1:0]          row;
    int                        count;
    int                        groups;

    for (int level = 0; level <= LEVELS; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[level][r] = '0;
      end
    end

    // Recode the multipliers into partial product rows
    extended[0] = {multiplier0, 1'b0};
    extended[1] = {multiplier1, 1'b0};
    operand[0]  = WIDTH'(multiplicand0);
    operand[1]  = WIDTH'(multiplicand1);

    for (int product = 0; product < 2; product++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        one       = extended[product][2 * digit + 1] ^ extended[product][2 * digit];
        two       = (extended[product][2 * digit + 2] & ~extended[product][2 * digit + 1] & ~extended[product][2 * digit])
                  | (~extended[product][2 * digit + 2] & extended[product][2 * digit + 1] & extended[product][2 * digit]);
        negative[product][digit] = extended[product][2 * digit + 2] ^ (SUBTRACT && product == 1);
        magnitude = ({WIDTH{one}} & operand[product]) | ({WIDTH{two}} & (operand[product] << 1));
        row       = (magnitude ^ {WIDTH{negative[product][digit]}}) << (2 * digit);
        tree[0][DIGITS * product + digit] = row;
      end
      for (int digit = 1; digit < DIGITS; digit++) begin
        tree[0][DIGITS * product + digit][2 * digit - 2] = negative[product][digit - 1];
      end
    end

    // Collect the top digit corrections and the rounding bit
    tree[0][ROWS - 1][2 * DIGITS - 2] = negative[0][DIGITS - 1] ^ negative[1][DIGITS - 1];
    tree[0][ROWS - 1][2 * DIGITS - 1] = negative[0][DIGITS - 1] & negative[1][DIGITS - 1];
    tree[0][ROWS - 1][ROUND_BIT]      = 1'b1;

    // Reduce three rows to two per level
    count = ROWS;
    for (int level = 0; level < LEVELS; level++) begin
      groups = count / 3;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < groups) begin
          tree[level + 1][2 * group] = tree[level][3 * group] ^ tree[level][3 * group + 1] ^ tree[level][3 * group + 2];
          tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1])
                                          | (tree[level][3 * group] & tree[level][3 * group + 2])
                                          | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < count % 3) begin
          tree[level + 1][2 * groups + r] = tree[level][3 * groups + r];
        end
      end
      count = 2 * groups + count % 3;
    end
  end

  assign rows[0] = tree[LEVELS][0];
  assign rows[1] = tree[LEVELS][1];

endmodule
