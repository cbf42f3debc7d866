// ============================================================================
// psptx_sync.sv
// Flop chain synchronizer with synchronous reset
// ============================================================================

module psptx_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]             stage0;
  logic [STAGES-1:1][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0 <= '0;
      stage  <= '0;
    end else begin
      stage0   <= d;
      stage[1] <= stage0;
      for (int i = 2; i < STAGES; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
