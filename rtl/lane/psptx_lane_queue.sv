// ============================================================================
// psptx_lane_queue.sv
// Synchronous first-word-fall-through queue
// ============================================================================

module psptx_lane_queue #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  logic [DEPTH*WIDTH-1:0] words;
  logic [ADDR_BITS:0] count;
  logic [ADDR_BITS-1:0] write_index;
  logic [ADDR_BITS-1:0] read_index;
  logic               push;
  logic               pop;

  assign in_ready  = (count != (ADDR_BITS + 1)'(DEPTH));
  assign out_valid = (count != '0);
  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign out_data  = words[read_index * WIDTH +: WIDTH];

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    psptx_icg u_icg (
      .clk         (clk),
      .enable      (push && (write_index == entry)),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= in_data;
    end

    assign words[entry * WIDTH +: WIDTH] = word;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= '0;
      write_index <= '0;
      read_index  <= '0;
    end else begin
      count <= count + (ADDR_BITS + 1)'(push) - (ADDR_BITS + 1)'(pop);
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

endmodule
