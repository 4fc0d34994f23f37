// Hard sigmoid gate

module hard_sigmoid_gate (
  input  logic              clk,
  input  logic signed [7:0] value,
  input  logic signed [7:0] control,
  output logic signed [7:0] result
);

  logic signed [7:0]  value_held;
  logic        [5:0]  slope;
  logic               pass;
  logic               zero;
  logic signed [7:0]  value_late;
  logic               pass_late;
  logic               zero_late;
  logic signed [10:0] low_product;
  logic signed [10:0] high_product;
  logic signed [10:0] upper;

  // Classify the control input
  // Beyond +-32 the sigmoid is 64 or 0, which passes the value or gives 0. Inside, 32 + x is the 6-bit control with
  // its sign bit inverted.
  always_ff @(posedge clk) begin
    value_held <= value;
    slope <= {~control[5], control[4:0]};
    pass <= (control >= 8'sd32);
    zero <= (control <= -8'sd32);
  end

  // Multiply by both halves of the slope
  always_ff @(posedge clk) begin
    low_product <= value_held * $signed({1'b0, slope[2:0]});
    high_product <= value_held * $signed({1'b0, slope[5:3]});
    value_late <= value_held;
    pass_late <= pass;
    zero_late <= zero;
  end

  // Combine, round half up and shift by 6
  // The low three bits of the low product cannot carry into bit 6 and are left out of the add.
  assign upper = high_product + (low_product >>> 3) + 11'sd4;

  assign result = pass_late ? value_late : zero_late ? 8'sd0 : upper[10:3];

endmodule
