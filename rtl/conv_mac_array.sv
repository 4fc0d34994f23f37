// Convolution multiply-accumulate lanes

module conv_mac_array #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 tap_valid,
  input  logic                 tap_first,
  input  logic                 tap_last,
  input  logic                 bias_valid,
  input  logic [LANES*8-1:0]   history_lanes,
  input  logic [LANES*8-1:0]   weight_lanes,
  output logic                 sum_valid,
  output logic [LANES*19-1:0]  sum_rows,
  output logic [LANES*19-1:0]  carry_rows,
  output logic [LANES*8-1:0]   biases
);

  // Add three rows without carry propagation, modulo 2^19
  function automatic logic [37:0] compress(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // Sign-extension offset of 15 products
  // Each product row keeps only its own bits with the sign bit inverted, which leaves every product short of
  // -2^15 - 2^14 + 2^8 modulo 2^19. The accumulator starts from 15 times that offset instead of zero.
  localparam int PRODUCT_OFFSET = -(1 << 15) - (1 << 14) + (1 << 8);
  localparam logic [18:0] SEQUENCE_OFFSET = 19'(15 * PRODUCT_OFFSET);

  // Take the bias of the sequence and start its output
  // The bias is read after the last tap, and the held rows are complete when the output stage starts.
  always_ff @(posedge clk) begin
    if (bias_valid) begin
      biases <= weight_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= bias_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        [7:0]  multiplicand;
    logic        [7:0]  multiplier;
    logic [7:0]  [7:0]  partials;
    logic [7:0]  [18:0] rows;
    logic        [18:0] base_sum;
    logic        [18:0] base_carry;
    logic [4:0]  [18:0] level_sum;
    logic [4:0]  [18:0] level_carry;
    logic        [18:0] sixth_sum;
    logic        [18:0] sixth_carry;
    logic        [18:0] seventh_sum;
    logic        [18:0] seventh_carry;
    logic        [18:0] total_sum;
    logic        [18:0] total_carry;
    logic        [18:0] accumulator_sum;
    logic        [18:0] accumulator_carry;
    logic               hold;

    // Form the partial products
    // The multiplier's sign bit weighs -128. Its row is the negated partial product as a 9-bit value.
    assign multiplicand = history_lanes[8*lane +: 8];
    assign multiplier = weight_lanes[8*lane +: 8];

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_partial
      assign partials[bit_index] = multiplier[bit_index] ? multiplicand : 8'd0;
    end

    for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_row
      assign rows[bit_index] = 19'({~partials[bit_index][7], partials[bit_index][6:0]}) << bit_index;
    end

    assign rows[7] = 19'({partials[7][7], ~partials[7][7], ~partials[7][6:0]}) << 7;

    // Reduce the eight rows and the accumulator to two rows
    assign base_sum = tap_first ? SEQUENCE_OFFSET : accumulator_sum;
    assign base_carry = tap_first ? 19'd0 : accumulator_carry;
    assign {level_carry[0], level_sum[0]} = compress(rows[0], rows[1], rows[2]);
    assign {level_carry[1], level_sum[1]} = compress(rows[3], rows[4], rows[5]);
    assign {level_carry[2], level_sum[2]} = compress(rows[6], rows[7], base_sum);
    assign {level_carry[3], level_sum[3]} = compress(level_sum[0], level_carry[0], level_sum[1]);
    assign {level_carry[4], level_sum[4]} = compress(level_carry[1], level_sum[2], level_carry[2]);
    assign {sixth_carry, sixth_sum} = compress(level_sum[3], level_carry[3], level_sum[4]);
    assign {seventh_carry, seventh_sum} = compress(sixth_sum, sixth_carry, level_carry[4]);
    assign {total_carry, total_sum} = compress(seventh_sum, seventh_carry, base_carry);

    // Accumulate
    always_ff @(posedge clk) begin
      if (tap_valid) begin
        accumulator_sum <= total_sum;
        accumulator_carry <= total_carry;
      end
    end

    // Copy the finished rows for the output stage
    // The copy comes from the accumulator one cycle after the last tap, to avoid overwriting the rows before the
    // previous output walk has read its last channel.
    always_ff @(posedge clk) begin
      if (rst) begin
        hold <= 1'b0;
      end else begin
        hold <= tap_valid && tap_last;
      end
    end

    always_ff @(posedge clk) begin
      if (hold) begin
        sum_rows[19*lane +: 19] <= accumulator_sum;
        carry_rows[19*lane +: 19] <= accumulator_carry;
      end
    end
  end

endmodule
