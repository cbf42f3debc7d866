// ============================================================================
// psptx_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module psptx_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // Test bypass
  assign rst_n = test_mode ? arst_n : stage1;

endmodule
