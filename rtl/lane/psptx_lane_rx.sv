// ============================================================================
// psptx_lane_rx.sv
// Lane ingress capture, resets and crossings into cclk
// ============================================================================

module psptx_lane_rx (
  input  logic         cclk,
  input  logic         pclk,
  input  logic         crst_n,
  input  logic         prst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   lane_id,

  input  logic         west_beat_valid,
  input  logic [2:0]   west_beat_lane,
  input  logic         west_beat_sop,
  input  logic         west_beat_eop,
  input  logic [4:0]   west_beat_bytes,
  input  logic [127:0] west_beat_data,

  input  logic         west_desc_valid,
  input  logic [2:0]   west_desc_lane,
  input  logic         west_desc_key,
  input  logic         west_desc_seq,
  input  logic         west_desc_drop,
  input  logic [182:0] west_desc_data,

  output logic         core_rst_n,
  output logic         core_pointer_rst_n,
  output logic         edge_rst_n,
  output logic         edge_pointer_rst_n,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic         beat_sop,
  output logic         beat_eop,
  output logic [4:0]   beat_bytes,
  output logic [127:0] beat_data,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [182:0] desc_fields,
  output logic [127:0] desc_key,
  output logic         desc_drop,

  output logic         ret_credit,
  output logic         ret_ready,
  output logic         ready_next
);

  localparam logic [4:0] FIFO_CREDITS = 5'd16;

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_port_rst_n;
  logic edge_port_rst_n;

  psptx_reset_sync u_core_reset_sync (
    .clk       (cclk),
    .arst_n    (crst_n),
    .test_mode (test_mode),
    .rst_n     (core_port_rst_n)
  );

  psptx_reset_sync u_edge_reset_sync (
    .clk       (pclk),
    .arst_n    (prst_n),
    .test_mode (test_mode),
    .rst_n     (edge_port_rst_n)
  );

  psptx_reset_handshake u_reset_handshake (
    .a_clk           (cclk),
    .a_rst_n         (core_port_rst_n),
    .b_clk           (pclk),
    .b_rst_n         (edge_port_rst_n),
    .a_hold_rst_n    (core_rst_n),
    .a_pointer_rst_n (core_pointer_rst_n),
    .b_hold_rst_n    (edge_rst_n),
    .b_pointer_rst_n (edge_pointer_rst_n)
  );

  // ===========================================================================
  // Ready level
  // ===========================================================================

  // The handshake can release the pclk side before the cclk side, so the
  // cclk release is brought back to pclk before ready is raised.
  logic core_released;

  psptx_sync u_ready_sync (
    .clk   (pclk),
    .rst_n (edge_rst_n),
    .d     (core_rst_n),
    .q     (core_released)
  );

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      ret_ready <= 1'b0;
    end else begin
      ret_ready <= core_released;
    end
  end

  // The link is gated by the next ready value, so that no link word leaves
  // in the cycle in which ready falls.
  assign ready_next = core_released;

  // ===========================================================================
  // Beat capture
  // ===========================================================================

  logic         beat_hit;
  logic         beat_capture_clk;
  logic         beat_capture_valid;
  logic         beat_capture_sop;
  logic         beat_capture_eop;
  logic [4:0]   beat_capture_bytes;
  logic [127:0] beat_capture_data;

  assign beat_hit = west_beat_valid && (west_beat_lane == lane_id) && ret_ready;

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      beat_capture_valid <= 1'b0;
    end else begin
      beat_capture_valid <= beat_hit;
    end
  end

  psptx_icg u_beat_capture_icg (
    .clk         (pclk),
    .enable      (beat_hit),
    .test_enable (scan_en),
    .gclk        (beat_capture_clk)
  );

  always_ff @(posedge beat_capture_clk) begin
    beat_capture_sop   <= west_beat_sop;
    beat_capture_eop   <= west_beat_eop;
    beat_capture_bytes <= west_beat_bytes;
    beat_capture_data  <= west_beat_data;
  end

  // ===========================================================================
  // Discard until the first sop
  // ===========================================================================

  logic seen_sop;
  logic beat_discard;
  logic beat_write;

  assign beat_discard = beat_capture_valid && !beat_capture_sop && !seen_sop;
  assign beat_write   = beat_capture_valid && !beat_discard;

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      seen_sop <= 1'b0;
    end else if (beat_capture_valid && beat_capture_sop) begin
      seen_sop <= 1'b1;
    end
  end

  // ===========================================================================
  // Beat FIFO
  // ===========================================================================

  logic [4:0]   beat_read_ptr;
  logic [134:0] beat_fifo_data;

  // A beat arrives only against a credit, so the FIFO is never full on a
  // write and its write ready is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  psptx_afifo #(
    .WIDTH     (135),
    .ADDR_BITS (4)
  ) u_beat_fifo (
    .wr_clk           (pclk),
    .wr_rst_n         (edge_rst_n),
    .wr_pointer_rst_n (edge_pointer_rst_n),
    .wr_valid         (beat_write),
    .wr_ready         (),
    .wr_data          ({beat_capture_sop, beat_capture_eop, beat_capture_bytes, beat_capture_data}),
    .wr_read_ptr      (beat_read_ptr),
    .rd_clk           (cclk),
    .rd_rst_n         (core_rst_n),
    .rd_pointer_rst_n (core_pointer_rst_n),
    .rd_valid         (beat_valid),
    .rd_ready         (beat_ready),
    .rd_data          (beat_fifo_data),
    .test_enable      (scan_en)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign beat_sop   = beat_fifo_data[134];
  assign beat_eop   = beat_fifo_data[133];
  assign beat_bytes = beat_fifo_data[132:128];
  assign beat_data  = beat_fifo_data[127:0];

  // ===========================================================================
  // Beat credits
  // ===========================================================================

  // Freed FIFO entries are returned first, one a cycle. The initial credits
  // and the credits of discarded beats wait in a counter behind them.
  logic [4:0] credited_ptr;
  logic [4:0] extra_credits;
  logic       entry_freed;
  logic       extra_due;
  logic       credit_from_entry;
  logic       credit_from_extra;

  assign entry_freed       = (credited_ptr != beat_read_ptr);
  assign extra_due         = (extra_credits != 5'd0);
  assign credit_from_entry = ret_ready && entry_freed;
  assign credit_from_extra = ret_ready && !entry_freed && extra_due;

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      credited_ptr <= 5'd0;
    end else if (credit_from_entry) begin
      credited_ptr <= credited_ptr + 5'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      extra_credits <= FIFO_CREDITS;
    end else begin
      extra_credits <= extra_credits + {4'd0, beat_discard} - {4'd0, credit_from_extra};
    end
  end

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      ret_credit <= 1'b0;
    end else begin
      ret_credit <= credit_from_entry || credit_from_extra;
    end
  end

  // ===========================================================================
  // Descriptor capture
  // ===========================================================================

  logic         desc_hit;
  logic         desc_capture_clk;
  logic         desc_capture_valid;
  logic         desc_capture_key;
  logic         desc_capture_seq;
  logic         desc_capture_drop;
  logic [182:0] desc_capture_data;

  assign desc_hit = west_desc_valid && (west_desc_lane == lane_id) && ret_ready;

  always_ff @(posedge pclk) begin
    if (!edge_rst_n) begin
      desc_capture_valid <= 1'b0;
      desc_capture_key   <= 1'b0;
      desc_capture_seq   <= 1'b0;
    end else begin
      desc_capture_valid <= desc_hit;
      desc_capture_key   <= west_desc_key;
      desc_capture_seq   <= west_desc_seq;
    end
  end

  psptx_icg u_desc_capture_icg (
    .clk         (pclk),
    .enable      (desc_hit),
    .test_enable (scan_en),
    .gclk        (desc_capture_clk)
  );

  always_ff @(posedge desc_capture_clk) begin
    desc_capture_drop <= west_desc_drop;
    desc_capture_data <= west_desc_data;
  end

  // ===========================================================================
  // Descriptor entries (pclk, indexed by seq)
  // ===========================================================================

  // The entries are held in place and read from cclk through the pointer
  // crossing below. No full check is made on the pclk side: a message for an
  // entry needs a start credit, which the top returns only after the frame of
  // that entry's previous use has left the lane, long after the core popped it.
  logic [1:0]         fields_write;
  logic [1:0]         key_write;
  logic [1:0]         fields_present;
  logic [1:0]         key_present;
  logic [1:0][182:0]  entry_fields;
  logic [1:0][127:0]  entry_key;
  logic [1:0]         entry_drop;
  logic [1:0]         desc_push_ptr;
  logic [1:0]         desc_push_gray;
  logic               desc_head;
  logic               desc_push;

  assign desc_head = desc_push_ptr[0];
  assign desc_push = edge_rst_n && fields_present[desc_head] && key_present[desc_head];

  for (genvar s = 0; s < 2; s++) begin : gen_entry
    logic         fields_clk;
    logic         key_clk;
    logic [182:0] fields;
    logic [127:0] key;
    logic         drop;

    assign fields_write[s] = desc_capture_valid && !desc_capture_key && (desc_capture_seq == s);
    assign key_write[s]    = desc_capture_valid && desc_capture_key && (desc_capture_seq == s);

    psptx_icg u_fields_icg (
      .clk         (pclk),
      .enable      (fields_write[s]),
      .test_enable (scan_en),
      .gclk        (fields_clk)
    );

    psptx_icg u_key_icg (
      .clk         (pclk),
      .enable      (key_write[s]),
      .test_enable (scan_en),
      .gclk        (key_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= desc_capture_data;
    end

    always_ff @(posedge key_clk) begin
      key  <= desc_capture_data[127:0];
      drop <= desc_capture_drop;
    end

    assign entry_fields[s] = fields;
    assign entry_key[s]    = key;
    assign entry_drop[s]   = drop;

    always_ff @(posedge pclk) begin
      if (!edge_rst_n) begin
        fields_present[s] <= 1'b0;
      end else if (fields_write[s]) begin
        fields_present[s] <= 1'b1;
      end else if (desc_push && (desc_head == s)) begin
        fields_present[s] <= 1'b0;
      end
    end

    always_ff @(posedge pclk) begin
      if (!edge_rst_n) begin
        key_present[s] <= 1'b0;
      end else if (key_write[s]) begin
        key_present[s] <= 1'b1;
      end else if (desc_push && (desc_head == s)) begin
        key_present[s] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Descriptor crossing
  // ===========================================================================

  // Push side (pclk)
  always_ff @(posedge pclk) begin
    if (!edge_pointer_rst_n) begin
      desc_push_ptr  <= 2'd0;
      desc_push_gray <= 2'd0;
    end else if (desc_push) begin
      desc_push_ptr  <= desc_push_ptr + 2'd1;
      desc_push_gray <= (desc_push_ptr + 2'd1) ^ ((desc_push_ptr + 2'd1) >> 1);
    end
  end

  // Pop side (cclk)
  logic [1:0] desc_pop_ptr;
  logic [1:0] desc_pop_gray;
  logic [1:0] desc_push_gray_at_core;
  logic       desc_pop;

  psptx_sync #(
    .WIDTH (2)
  ) u_desc_push_sync (
    .clk   (cclk),
    .rst_n (core_rst_n),
    .d     (desc_push_gray),
    .q     (desc_push_gray_at_core)
  );

  assign desc_valid  = core_rst_n && (desc_pop_gray != desc_push_gray_at_core);
  assign desc_pop    = desc_valid && desc_ready;
  assign desc_fields = entry_fields[desc_pop_ptr[0]];
  assign desc_key    = entry_key[desc_pop_ptr[0]];
  assign desc_drop   = entry_drop[desc_pop_ptr[0]];

  always_ff @(posedge cclk) begin
    if (!core_pointer_rst_n) begin
      desc_pop_ptr  <= 2'd0;
      desc_pop_gray <= 2'd0;
    end else if (desc_pop) begin
      desc_pop_ptr  <= desc_pop_ptr + 2'd1;
      desc_pop_gray <= (desc_pop_ptr + 2'd1) ^ ((desc_pop_ptr + 2'd1) >> 1);
    end
  end

endmodule
