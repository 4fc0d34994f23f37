// Query buffer

module query_buffer (
  input  logic         clk,

  input  logic         wr_en,
  input  logic [1:0]   wr_part,
  input  logic [3:0]   wr_index,
  input  logic [127:0] wr_data,

  input  logic [3:0]   rd_index,
  output logic [127:0] rd_data
);

  logic [127:0] words [16];

  // Store rotated query words
  always_ff @(posedge clk) begin
    if (wr_en) begin
      for (int part = 0; part < 4; part++) begin
        if (wr_part == 2'(part)) begin
          words[wr_index][32 * part +: 32] <= wr_data[32 * part +: 32];
        end
      end
    end
  end

  // Read the current frame
  assign rd_data = words[rd_index];

endmodule
