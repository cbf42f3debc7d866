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

  logic aclk_div;
  logic joint_reset;
  logic joint_reset_q;
  logic divider_clear;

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

  psptx_clock_div2_sync u_aclk_div (
    .clk     (pclk),
    .clear   (divider_clear),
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

  psptx_reset_edge u_prst_sync (
    .clk       (pclk_int),
    .arst_n    (prst_n),
    .test_mode (test_mode),
    .rst_n     (p_rst_n)
  );

  psptx_reset_edge u_arst_sync (
    .clk       (aclk_int),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (a_rst_n)
  );

  // pclk copies of the aclk and lane resets, used as events by the key cache
  // and the cleanup logic rather than as resets of the pclk flops

  psptx_reset_edge u_arst_pclk_sync (
    .clk       (pclk_int),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (pa_rst_n)
  );

  psptx_reset_edge u_crst_pclk_sync (
    .clk       (pclk_int),
    .arst_n    (crst_n),
    .test_mode (test_mode),
    .rst_n     (pc_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Joint reset
  // ---------------------------------------------------------------------------

  // IV counter reset needs both domain resets at once
  assign joint_reset = ~p_rst_n & ~pa_rst_n;
  assign iv_rst_n    = ~joint_reset;

  // The divider keeps running through every reset, because the aclk
  // synchronizer needs aclk edges to assert. It is cleared for one pclk cycle
  // at the start of a joint reset, which can only lengthen a low phase.
  always_ff @(posedge pclk_int) begin
    joint_reset_q <= joint_reset;
  end

  assign divider_clear = joint_reset & ~joint_reset_q;

endmodule
