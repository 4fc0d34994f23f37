// Convolution output stage

module conv_output_stage #(
  parameter int LANES = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 load,
  input  logic [LANES*19-1:0]  sum_rows,
  input  logic [LANES*19-1:0]  carry_rows,
  input  logic [LANES*8-1:0]   biases,
  input  logic [3:0]           shift,
  output logic                 byte_valid,
  output logic [7:0]           result_byte
);

  localparam int INDEX_BITS = $clog2(LANES);

  logic                    active;
  logic [INDEX_BITS-1:0]   index;
  logic                    feed;
  logic [8:0]              valid_pipe;

  logic [18:0]             selected_sum;
  logic [18:0]             selected_carry;
  logic signed [7:0]       selected_bias;
  logic [9:0]              low_half;
  logic                    low_carry;
  logic [8:0]              high_sum;
  logic [8:0]              high_carry;
  logic signed [7:0]       low_bias;
  logic signed [18:0]      total;
  logic signed [7:0]       total_bias;
  logic signed [18:0]      shifted;
  logic signed [8:0]       narrow;
  logic                    in_range;
  logic                    negative;
  logic                    round_up;
  logic signed [7:0]       narrow_bias;
  logic signed [9:0]       biased;
  logic                    biased_in_range;
  logic                    biased_negative;
  logic signed [7:0]       clamped;
  logic signed [7:0]       swish;

  // Walk through the lanes one channel a cycle
  // A new set of sums arrives at most every 16 cycles, and a walk of up to 16 channels ends before the next load.
  assign feed = load || active;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      index <= '0;
    end else if (feed) begin
      active <= (index != INDEX_BITS'(LANES - 1));
      index <= index + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], feed};
    end
  end

  // Select one channel
  always_ff @(posedge clk) begin
    selected_sum <= sum_rows[19*index +: 19];
    selected_carry <= carry_rows[19*index +: 19];
    selected_bias <= biases[8*index +: 8];
  end

  // Resolve the carry-save sum in two halves
  always_ff @(posedge clk) begin
    {low_carry, low_half} <= {1'b0, selected_sum[9:0]} + {1'b0, selected_carry[9:0]};
    high_sum <= selected_sum[18:10];
    high_carry <= selected_carry[18:10];
    low_bias <= selected_bias;
  end

  always_ff @(posedge clk) begin
    total <= {high_sum + high_carry + {8'd0, low_carry}, low_half};
    total_bias <= low_bias;
  end

  // Shift and keep the rounding bit
  // Adding 2^(n-1) before the shift reaches the result only through a carry out of bit n-1. That bit becomes the
  // carry-in of the bias add. Outside -256 to 255 the result saturates for any bias, and only 9 bits go on.
  always_comb begin
    shifted = total >>> shift;
  end

  always_ff @(posedge clk) begin
    narrow <= shifted[8:0];
    in_range <= (shifted[18:8] == 11'h000) || (shifted[18:8] == 11'h7ff);
    negative <= shifted[18];
    round_up <= (shift != 4'd0) && total[5'(shift) - 5'd1];
    narrow_bias <= total_bias;
  end

  // Add the bias and the rounding bit
  always_ff @(posedge clk) begin
    biased <= 10'(narrow) + 10'(narrow_bias) + {9'd0, round_up};
    biased_in_range <= in_range;
    biased_negative <= negative;
  end

  // Saturate to INT8
  always_ff @(posedge clk) begin
    if (!biased_in_range) begin
      clamped <= biased_negative ? -8'sd128 : 8'sd127;
    end else if (biased > 10'sd127) begin
      clamped <= 8'sd127;
    end else if (biased < -10'sd128) begin
      clamped <= -8'sd128;
    end else begin
      clamped <= biased[7:0];
    end
  end

  // Apply the swish
  hard_sigmoid_gate u_swish (
    .clk     (clk),
    .value   (clamped),
    .control (clamped),
    .result  (swish)
  );

  // Register the byte before it fans out into the result buffer
  always_ff @(posedge clk) begin
    result_byte <= swish;
  end

  assign byte_valid = valid_pipe[8];

endmodule
