// ============================================================================
// psptx_clock_div2.sv
// Divide-by-two clock with asynchronous clear
// ============================================================================

module psptx_clock_div2 (
  input  logic clk,
  input  logic arst_n,
  output logic clk_div
);

  logic divided;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      divided <= 1'b0;
    end else begin
      divided <= ~divided;
    end
  end

  // The generated clock is defined on this buffer's output pin
  BUFx2_ASAP7_75t_R u_buf (
    .A (divided),
    .Y (clk_div)
  );

endmodule
