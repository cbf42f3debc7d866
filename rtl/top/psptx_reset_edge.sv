// ============================================================================
// psptx_reset_edge.sv
// Reset synchronizer asserted at a clock edge
// ============================================================================

module psptx_reset_edge (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_n;
  logic stage0;
  logic stage1;

  psptx_reset_sync u_sync (
    .clk       (clk),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (sync_n)
  );

  // The synchronizer's output falls at any point of the cycle. Two plain
  // flops resolve that fall before any logic sees it, and keep the stage0
  // name so that the scan order never ends a chain on the first of them.
  always_ff @(posedge clk) begin
    stage0 <= sync_n;
    stage1 <= stage0;
  end

  // Test bypass
  assign rst_n = test_mode ? arst_n : stage1;

endmodule
