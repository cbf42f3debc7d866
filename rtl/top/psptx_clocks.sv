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
  logic pc_sync_n;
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

  psptx_reset_sync u_crst_pclk_sync (
    .clk       (pclk_int),
    .arst_n    (crst_n),
    .test_mode (test_mode),
    .rst_n     (pc_sync_n)
  );

  always_ff @(posedge pclk_int) begin
    pc_rst_n <= pc_sync_n;
  end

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

// ============================================================================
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

// ============================================================================
// Divide-by-two clock with synchronous clear
// ============================================================================

module psptx_clock_div2_sync (
  input  logic clk,
  input  logic clear,
  output logic clk_div
);

  logic divided;

  // The toggle sits under !clear so that a clear that is still unknown at
  // power-up takes the clear branch in four-state simulation and gives the
  // divided clock a known phase.
  always_ff @(posedge clk) begin
    if (!clear) begin
      divided <= ~divided;
    end else begin
      divided <= 1'b0;
    end
  end

  // The generated clock is defined on this buffer's output pin
  BUFx2_ASAP7_75t_R u_buf (
    .A (divided),
    .Y (clk_div)
  );

endmodule
