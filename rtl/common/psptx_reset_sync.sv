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

  logic stage0_qn;
  logic stage1_qn;

  // The kit flop only has an inverted output, so the two stages are cleared
  // to opposite states: stage0 QN low, stage1 QN high (reset asserted).
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage0_qn),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  // Test bypass
  assign rst_n = test_mode ? arst_n : ~stage1_qn;

endmodule
