// ============================================================================
// psptx_clock_div2.sv
// Divide-by-two clock with asynchronous clear
// ============================================================================

module psptx_clock_div2 (
  input  logic clk,
  input  logic arst_n,
  output logic clk_div
);

  logic toggle_qn;

  // The flop stores D and drives QN, so feeding QN back to D toggles the
  // output every edge. SETN forces QN low, which holds clk_div low.
  DFFASRHQNx1_ASAP7_75t_R u_flop (
    .CLK    (clk),
    .D      (toggle_qn),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .QN     (toggle_qn)
  );

  BUFx2_ASAP7_75t_R u_buf (
    .A (toggle_qn),
    .Y (clk_div)
  );

endmodule
