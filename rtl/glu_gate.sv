// GLU gate

module glu_gate (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  input  logic         word_is_gate,
  input  logic [127:0] word,
  output logic         chunk_valid,
  output logic [1:0]   chunk_index,
  output logic [31:0]  chunk,
  output logic         word_done
);

  logic [127:0] linear;
  logic [127:0] gate;
  logic         active;
  logic [1:0]   index;
  logic [1:0]   valid_pipe;
  logic [3:0]   index_pipe;

  // Capture both halves from the ring
  always_ff @(posedge clk) begin
    if (word_valid && !word_is_gate) begin
      linear <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && word_is_gate) begin
      gate <= word;
    end
  end

  // Step through the word four channels a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      index <= '0;
    end else if (word_valid && word_is_gate) begin
      active <= 1'b1;
      index <= '0;
    end else if (active) begin
      active <= (index != 2'd3);
      index <= index + 2'd1;
    end
  end

  // Gate four channels
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    hard_sigmoid_gate u_gate (
      .clk     (clk),
      .value   (linear[32*index + 8*lane +: 8]),
      .control (gate[32*index + 8*lane +: 8]),
      .result  (chunk[8*lane +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], active};
    end
  end

  always_ff @(posedge clk) begin
    index_pipe <= {index_pipe[1:0], index};
  end

  assign chunk_valid = valid_pipe[1];
  assign chunk_index = index_pipe[3:2];
  assign word_done = valid_pipe[1] && (index_pipe[3:2] == 2'd3);

endmodule
