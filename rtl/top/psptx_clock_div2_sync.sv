// ============================================================================
// psptx_clock_div2_sync.sv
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
