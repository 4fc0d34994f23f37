// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic sync_stage1;
  logic sync_stage2;

  // Synchronize assertion and release alike, because no flop in the design has an asynchronous reset.
  always_ff @(posedge clk) begin
    sync_stage1 <= ~arst_n;
    sync_stage2 <= sync_stage1;
  end

  // Bypass in test mode
  assign rst = test_mode ? ~arst_n : sync_stage2;

endmodule
