// Reciprocal of a softmax sum

module reciprocal (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [22:0] sum,
  output logic        done,
  output logic [15:0] value
);

  logic        running;
  logic [3:0]  count;
  logic [22:0] divisor;
  logic [22:0] remainder;
  logic [23:0] doubled;
  logic [24:0] difference;

  // Divide 2^30 by the sum, one quotient bit a cycle
  // The sum is at least 2^15, so the quotient bits above bit 15 are zero and the remainder starts at 2^14.
  assign doubled    = {remainder, 1'b0};
  assign difference = {1'b0, doubled} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done    <= 1'b0;
    end
    else begin
      done <= running && count == 4'd15;
      if (start) begin
        running <= 1'b1;
      end
      else if (count == 4'd15) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count     <= 4'd0;
      divisor   <= sum;
      remainder <= 23'd16384;
    end
    else if (running) begin
      count <= count + 4'd1;
      if (difference[24]) begin
        remainder <= doubled[22:0];
        value     <= {value[14:0], 1'b0};
      end
      else begin
        remainder <= difference[22:0];
        value     <= {value[14:0], 1'b1};
      end
    end
  end

endmodule
