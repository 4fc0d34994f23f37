// Softmax exponentials, sums and reciprocals

module softmax (
  input  logic        clk,
  input  logic        rst,

  input  logic        score_valid,
  input  logic        score_first,
  input  logic        score_last,
  input  logic [31:0] score_word,
  input  logic [15:0] max0,
  input  logic [15:0] max1,

  output logic        exp_valid,
  output logic [15:0] exp0,
  output logic [15:0] exp1,

  output logic        recip_valid,
  output logic [15:0] recip0,
  output logic [15:0] recip1
);

  logic               diff_valid;
  logic               diff_first;
  logic               diff_last;
  logic signed [16:0] diff [2];
  logic               table_valid;
  logic               table_first;
  logic               table_last;
  logic        [15:0] table_entry [2];
  logic        [15:0] table_next [2];
  logic        [3:0]  table_shift [2];
  logic               table_zero [2];
  logic               exp_first;
  logic               exp_last;
  logic        [15:0] exp_head [2];
  logic        [22:0] sum [2];
  logic               recip_start;
  logic               recip_done [2];

  // Subtract each score from its head's maximum
  always_ff @(posedge clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end
    else begin
      diff_valid <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      diff_first <= score_first;
      diff_last  <= score_last;
      diff[0]    <= $signed({max0[15], max0}) - $signed({score_word[15], score_word[15:0]});
      diff[1]    <= $signed({max1[15], max1}) - $signed({score_word[31], score_word[31:16]});
    end
  end

  // Look up the table entry and the shift
  exponent_table u_table0 (
    .index (diff[0][3:0]),
    .value (table_next[0])
  );

  exponent_table u_table1 (
    .index (diff[1][3:0]),
    .value (table_next[1])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      table_valid <= 1'b0;
    end
    else begin
      table_valid <= diff_valid;
    end
  end

  // A negative difference cannot occur for a true maximum and is treated as a distant score.
  always_ff @(posedge clk) begin
    if (diff_valid) begin
      table_first <= diff_first;
      table_last  <= diff_last;
      for (int h = 0; h < 2; h++) begin
        table_entry[h] <= table_next[h];
        table_shift[h] <= diff[h][7:4];
        table_zero[h]  <= diff[h][16:8] != 9'd0;
      end
    end
  end

  // Shift the entry down by the difference over 16
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_valid <= 1'b0;
    end
    else begin
      exp_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (table_valid) begin
      exp_first <= table_first;
      exp_last  <= table_last;
      for (int h = 0; h < 2; h++) begin
        exp_head[h] <= table_zero[h] ? 16'd0 : table_entry[h] >> table_shift[h];
      end
    end
  end

  assign exp0 = exp_head[0];
  assign exp1 = exp_head[1];

  // Sum the exponentials of each head
  always_ff @(posedge clk) begin
    if (exp_valid) begin
      for (int h = 0; h < 2; h++) begin
        sum[h] <= exp_first ? 23'(exp_head[h]) : sum[h] + 23'(exp_head[h]);
      end
    end
  end

  // Start both reciprocals after the last sum
  always_ff @(posedge clk) begin
    if (rst) begin
      recip_start <= 1'b0;
    end
    else begin
      recip_start <= exp_valid && exp_last;
    end
  end

  reciprocal u_recip0 (
    .clk   (clk),
    .rst   (rst),
    .start (recip_start),
    .sum   (sum[0]),
    .done  (recip_done[0]),
    .value (recip0)
  );

  reciprocal u_recip1 (
    .clk   (clk),
    .rst   (rst),
    .start (recip_start),
    .sum   (sum[1]),
    .done  (recip_done[1]),
    .value (recip1)
  );

  // Hold the reciprocals valid from the end of the division to the next pass
  always_ff @(posedge clk) begin
    if (rst) begin
      recip_valid <= 1'b0;
    end
    else if (score_valid && score_first) begin
      recip_valid <= 1'b0;
    end
    else if (recip_done[0]) begin
      recip_valid <= 1'b1;
    end
  end

endmodule
