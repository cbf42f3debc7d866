// ============================================================================
// psptx_afifo.sv
// Asynchronous FIFO with Gray pointers and gated storage
// ============================================================================

module psptx_afifo #(
  parameter int WIDTH     = 8,
  parameter int ADDR_BITS = 4
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst_n,
  input  logic                 wr_pointer_rst_n,
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [ADDR_BITS:0]   wr_read_ptr,
  input  logic                 rd_clk,
  input  logic                 rd_rst_n,
  input  logic                 rd_pointer_rst_n,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [WIDTH-1:0]     rd_data,
  input  logic                 test_enable
);

  localparam int DEPTH = 2 ** ADDR_BITS;

  // The pointers take their own reset from the reset handshake, which clears
  // them only while the other side is held. The rest of each side follows
  // its hold reset, which also blocks every push and pop.

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      result[i] = result[i+1] ^ value[i];
    end
    return result;
  endfunction

  // ===========================================================================
  // Write side
  // ===========================================================================

  logic [ADDR_BITS:0] wr_ptr;
  logic [ADDR_BITS:0] wr_ptr_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_at_wr;
  logic               wr_full;
  logic               wr_push;
  logic [ADDR_BITS:0] rd_gray;

  psptx_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  assign wr_read_ptr = from_gray(rd_gray_at_wr);
  assign wr_full     = (wr_ptr[ADDR_BITS] != wr_read_ptr[ADDR_BITS])
                     && (wr_ptr[ADDR_BITS-1:0] == wr_read_ptr[ADDR_BITS-1:0]);
  assign wr_ready    = wr_rst_n & ~wr_full;
  assign wr_push     = wr_valid & wr_ready;
  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_pointer_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  // ===========================================================================
  // Storage, one clock gate per word
  // ===========================================================================

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_word
    logic             word_clk;
    logic [WIDTH-1:0] word;

    psptx_icg u_icg (
      .clk         (wr_clk),
      .enable      (wr_push && (wr_ptr[ADDR_BITS-1:0] == i)),
      .test_enable (test_enable),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // ===========================================================================
  // Read side
  // ===========================================================================

  logic [ADDR_BITS:0] rd_ptr;
  logic [ADDR_BITS:0] rd_ptr_next;
  logic [ADDR_BITS:0] wr_gray_at_rd;
  logic               rd_pop;

  psptx_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_valid    = rd_rst_n & (rd_gray != wr_gray_at_rd);
  assign rd_data     = storage[rd_ptr[ADDR_BITS-1:0]];
  assign rd_pop      = rd_valid & rd_ready;
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_pointer_rst_n) begin
      rd_ptr  <= '0;
      rd_gray <= '0;
    end else if (rd_pop) begin
      rd_ptr  <= rd_ptr_next;
      rd_gray <= to_gray(rd_ptr_next);
    end
  end

endmodule
