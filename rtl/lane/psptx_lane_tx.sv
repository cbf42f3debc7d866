// ============================================================================
// psptx_lane_tx.sv
// Lane egress FIFO and 32-bit link serializer
// ============================================================================

module psptx_lane_tx (
  input  logic         cclk,
  input  logic         pclk,
  input  logic         core_rst_n,
  input  logic         core_pointer_rst_n,
  input  logic         edge_rst_n,
  input  logic         link_enable,
  input  logic         edge_pointer_rst_n,
  input  logic         scan_en,
  input  logic [2:0]   lane_id,
  input  logic [7:0]   west_link_stop,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic [4:0]   out_bytes,
  input  logic         out_last,
  input  logic         out_user,
  input  logic         out_drop,

  output logic         ret_valid,
  output logic         ret_last,
  output logic         ret_drop,
  output logic         ret_user,
  output logic [1:0]   ret_bytes,
  output logic [31:0]  ret_data
);

  // ===========================================================================
  // Egress FIFO
  // ===========================================================================

  logic         head_valid;
  logic         head_pop;
  logic [135:0] head_word;

  /* verilator lint_off PINCONNECTEMPTY */
  psptx_afifo #(
    .WIDTH     (136),
    .ADDR_BITS (4)
  ) u_egress_fifo (
    .wr_clk           (cclk),
    .wr_rst_n         (core_rst_n),
    .wr_pointer_rst_n (core_pointer_rst_n),
    .wr_valid         (out_valid),
    .wr_ready         (out_ready),
    .wr_data          ({out_drop, out_user, out_last, out_bytes, out_data}),
    .wr_read_ptr      (),
    .rd_clk           (pclk),
    .rd_rst_n         (edge_rst_n),
    .rd_pointer_rst_n (edge_pointer_rst_n),
    .rd_valid         (head_valid),
    .rd_ready         (head_pop),
    .rd_data          (head_word),
    .test_enable      (scan_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic         head_drop;
  logic         head_user;
  logic         head_last;
  logic [4:0]   head_bytes;
  logic [127:0] head_data;

  assign head_drop  = head_word[135];
  assign head_user  = head_word[134];
  assign head_last  = head_word[133];
  assign head_bytes = head_word[132:128];
  assign head_data  = head_word[127:0];

  // ===========================================================================
  // Link stop
  // ===========================================================================

  logic link_stop;

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      link_stop <= 1'b0;
    end else begin
      link_stop <= west_link_stop[lane_id];
    end
  end

  // ===========================================================================
  // Serializer
  // ===========================================================================

  logic [1:0] word_index;
  logic [1:0] final_index;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] bytes_minus_one;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       send;
  logic       beat_done;

  assign bytes_minus_one = head_bytes - 5'd1;
  assign send            = head_valid && !link_stop && link_enable;

  // A drop record is a single word. A last beat of B bytes takes ceil(B/4)
  // words, every other beat four.
  always_comb begin
    if (head_drop) begin
      final_index = 2'd0;
    end else if (head_last) begin
      final_index = bytes_minus_one[3:2];
    end else begin
      final_index = 2'd3;
    end
  end

  assign beat_done = (word_index == final_index);
  assign head_pop  = send && beat_done;

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      word_index <= 2'd0;
    end else if (head_pop) begin
      word_index <= 2'd0;
    end else if (send) begin
      word_index <= word_index + 2'd1;
    end
  end

  // ===========================================================================
  // Link register
  // ===========================================================================

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      ret_valid <= 1'b0;
      ret_last  <= 1'b0;
      ret_drop  <= 1'b0;
      ret_user  <= 1'b0;
      ret_bytes <= 2'd0;
      ret_data  <= 32'd0;
    end else begin
      ret_valid <= send;
      ret_last  <= head_pop && head_last;
      ret_drop  <= send && head_drop;
      ret_user  <= head_pop && head_last && head_user;
      ret_bytes <= (head_pop && head_last && !head_drop) ? bytes_minus_one[1:0] : 2'd0;
      ret_data  <= (send && !head_drop) ? head_data[32*word_index +: 32] : 32'd0;
    end
  end

endmodule
