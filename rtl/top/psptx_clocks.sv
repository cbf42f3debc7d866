// ============================================================================
// psptx_clocks.sv
// Top clock muxes, aclk divider and reset synchronizers
// ============================================================================

module psptx_clocks (
  input  logic cclk,
  input  logic pclk,
  input  logic sclk,
  input  logic crst_n,
  input  logic prst_n,
  input  logic arst_n,
  input  logic test_mode,

  output logic cclk_int,
  output logic pclk_int,
  output logic aclk_int,
  output logic aclk_out,

  output logic p_rst_n,
  output logic a_rst_n,
  output logic pa_rst_n,
  output logic pc_rst_n,
  output logic iv_rst_n
);

  // ---------------------------------------------------------------------------
  // Clock muxes and divider
  // ---------------------------------------------------------------------------

  logic divider_clear_n;
  logic aclk_div;
  logic pa_sync_n;
  logic pc_sync_n;

  // The divider stops only while both pclk and aclk resets are asserted, so an
  // aclk reset alone still sees aclk edges. The clear is taken from pclk
  // synchronizers of both ports so that it is released in step with pclk. The
  // aclk domain's own synchronizer is left out, because it is clocked by the
  // divider that it would clear.
  assign divider_clear_n = p_rst_n | pa_sync_n;

  psptx_clock_mux u_cclk_mux (
    .clk_func    (cclk),
    .clk_test    (sclk),
    .select_test (test_mode),
    .clk_out     (cclk_int)
  );

  psptx_clock_mux u_pclk_mux (
    .clk_func    (pclk),
    .clk_test    (sclk),
    .select_test (test_mode),
    .clk_out     (pclk_int)
  );

  psptx_clock_div2 u_aclk_div (
    .clk     (pclk),
    .arst_n  (divider_clear_n),
    .clk_div (aclk_div)
  );

  psptx_clock_mux u_aclk_mux (
    .clk_func    (aclk_div),
    .clk_test    (sclk),
    .select_test (test_mode),
    .clk_out     (aclk_int)
  );

  assign aclk_out = aclk_int;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  psptx_reset_sync u_prst_sync (
    .clk       (pclk_int),
    .arst_n    (prst_n),
    .test_mode (test_mode),
    .rst_n     (p_rst_n)
  );

  psptx_reset_sync u_arst_sync (
    .clk       (aclk_int),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (a_rst_n)
  );

  // pclk copies of the aclk and lane resets, used as events by the key cache
  // and the cleanup logic rather than as resets of the pclk flops

  psptx_reset_sync u_arst_pclk_sync (
    .clk       (pclk_int),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (pa_sync_n)
  );

  psptx_reset_sync u_crst_pclk_sync (
    .clk       (pclk_int),
    .arst_n    (crst_n),
    .test_mode (test_mode),
    .rst_n     (pc_sync_n)
  );

  // One more plain register gives every reader the same cycle of change,
  // because these levels feed decisions as well as synchronous clears.
  always_ff @(posedge pclk_int) begin
    pa_rst_n <= pa_sync_n;
    pc_rst_n <= pc_sync_n;
  end

  // IV counter reset needs both domain resets at once
  psptx_reset_sync u_iv_rst_sync (
    .clk       (pclk_int),
    .arst_n    (divider_clear_n),
    .test_mode (test_mode),
    .rst_n     (iv_rst_n)
  );

endmodule
