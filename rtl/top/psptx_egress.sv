// ============================================================================
// psptx_egress.sv
// Lane link receivers, egress buffers and stream drain
// ============================================================================

module psptx_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lane_rst_n,
  input  logic         scan_en,

  input  logic [7:0]   ret_valid,
  input  logic [7:0]   ret_last,
  input  logic [7:0]   ret_drop,
  input  logic [7:0]   ret_user,
  input  logic [7:0]   ret_credit,
  input  logic [7:0]   ret_ready,
  input  logic [15:0]  ret_bytes,
  input  logic [255:0] ret_data,
  output logic [7:0]   link_stop,

  input  logic         dispatch_valid,
  input  logic         dispatch_pop_ok,
  input  logic [2:0]   dispatch_lane,
  input  logic [2:0]   dispatch_ticket,
  output logic         dispatch_pop,
  output logic [15:0]  slot_complete,
  input  logic [23:0]  issue_ticket,

  input  logic         top_ready,
  output logic [7:0]   ing_ready,
  output logic [7:0]   ing_credit,
  output logic [7:0]   ing_start_credit,

  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic         eg_tuser,
  output logic         eg_tvalid,
  input  logic         eg_tready
);

  // ===========================================================================
  // Drain state seen by every lane
  // ===========================================================================

  logic         cur_active;
  logic [2:0]   cur_lane;
  logic         cur_slot;
  logic [6:0]   cur_beat;
  logic [6:0]   cur_last_beat;
  logic [4:0]   cur_bytes;
  logic         cur_user;
  logic         issue;
  logic         issue_last;
  logic         issue_ok;
  logic         cur_at_last;
  logic [6:0]   cur_remaining;

  logic [7:0]       lane_settled;
  logic [7:0]       lane_next_slot;
  logic [7:0]       lane_next_complete;
  logic [7:0][6:0]  lane_next_last_beat;
  logic [7:0][4:0]  lane_next_bytes;
  logic [7:0]       lane_next_user;
  logic [7:0][2:0]  lane_next_ticket;
  logic [7:0][127:0] lane_rdata;

  assign cur_remaining = cur_last_beat - cur_beat;

  // Checks start one cycle after the pclk domain leaves reset
  logic checks_on;
  // A bit, so that a reset still unknown before its flops have seen two
  // edges reads as checks off in four-state simulation
  bit   checks_active;

  always_ff @(posedge clk) begin
    checks_on <= rst_n;
  end

  assign checks_active = rst_n & checks_on;

  // ===========================================================================
  // Per-lane receiver, buffer and credits
  // ===========================================================================

  for (genvar lane = 0; lane < 8; lane++) begin : gen_lane

    // -------------------------------------------------------------------------
    // Link port registers
    // -------------------------------------------------------------------------

    logic        rx_valid;
    logic        rx_last;
    logic        rx_drop;
    logic        rx_user;
    logic [1:0]  rx_bytes;
    logic [31:0] rx_data;
    logic        rx_credit;
    logic        rx_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_valid  <= 1'b0;
        rx_last   <= 1'b0;
        rx_drop   <= 1'b0;
        rx_user   <= 1'b0;
        rx_bytes  <= '0;
        rx_credit <= 1'b0;
        rx_ready  <= 1'b0;
      end else begin
        rx_valid  <= ret_valid[lane];
        rx_last   <= ret_last[lane];
        rx_drop   <= ret_drop[lane];
        rx_user   <= ret_user[lane];
        rx_bytes  <= ret_bytes[2*lane +: 2];
        rx_credit <= ret_credit[lane];
        rx_ready  <= ret_ready[lane];
      end
    end

    always_ff @(posedge clk) begin
      rx_data <= ret_data[32*lane +: 32];
    end

    // -------------------------------------------------------------------------
    // Beat assembly
    // -------------------------------------------------------------------------

    logic             accept;
    logic             word_in;
    logic             drop_in;
    logic             beat_done;
    logic [1:0]       buf_full;
    logic [1:0]       buf_last;
    logic [1:0]       buf_user;
    logic [1:0][4:0]  buf_bytes;
    logic [1:0][2:0]  buf_ticket;
    logic [1:0][127:0] buf_data;
    logic             write_buf;
    logic [1:0]       write_word;
    logic             read_buf;
    logic [2:0]       rx_ticket;
    logic [2:0]       restart_ticket;

    // Words are taken only from a lane that is out of reset, so words still
    // in flight from a lane being reset are discarded.
    assign accept    = rx_valid & rx_ready & lane_rst_n;
    assign word_in   = accept & ~rx_drop;
    assign drop_in   = accept & rx_drop;
    assign beat_done = word_in & (rx_last | (write_word == 2'd3));

    for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_buffer
      for (genvar word = 0; word < 4; word++) begin : gen_word
        logic        word_enable;
        logic        word_gclk;
        logic [31:0] word_q;

        assign word_enable = word_in & (write_buf == 1'(buffer)) & (write_word == 2'(word));

        psptx_icg u_icg (
          .clk         (clk),
          .enable      (word_enable),
          .test_enable (scan_en),
          .gclk        (word_gclk)
        );

        always_ff @(posedge word_gclk) begin
          word_q <= rx_data;
        end

        assign buf_data[buffer][32*word +: 32] = word_q;
      end
    end

    assign restart_ticket = {issue_ticket[3*lane+1 +: 2] + {1'b0, issue_ticket[3*lane]}, 1'b0};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_buf  <= 1'b0;
        write_word <= '0;
        rx_ticket  <= '0;
      end else if (!lane_rst_n) begin
        write_buf  <= 1'b0;
        write_word <= '0;
        rx_ticket  <= restart_ticket;
      end else begin
        if (beat_done) begin
          write_buf  <= ~write_buf;
          write_word <= '0;
        end else if (word_in) begin
          write_word <= write_word + 2'd1;
        end
        if ((word_in && rx_last) || drop_in) begin
          rx_ticket <= rx_ticket + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buf_last   <= '0;
        buf_user   <= '0;
        buf_bytes  <= '0;
        buf_ticket <= '0;
      end else if (beat_done) begin
        buf_last[write_buf]   <= rx_last;
        buf_user[write_buf]   <= rx_last & rx_user;
        buf_bytes[write_buf]  <= rx_last ? {1'b0, write_word, 2'b00} + {3'd0, rx_bytes} + 5'd1 : 5'd16;
        buf_ticket[write_buf] <= rx_ticket;
      end
    end

    // -------------------------------------------------------------------------
    // Slots and buffer writes
    // -------------------------------------------------------------------------

    logic             drain_here;
    logic             beat_pending;
    logic             write_take;
    logic             write_sram;
    logic             frame_written;
    logic [1:0]       slot_full;
    logic [1:0]       slot_user;
    logic [1:0][6:0]  slot_last_beat;
    logic [1:0][4:0]  slot_bytes;
    logic [1:0][2:0]  slot_tag;
    logic             write_slot;
    logic [6:0]       write_beat;
    logic             write_overflow;
    logic             read_slot;
    logic             slot_freed;

    assign drain_here   = issue & (cur_lane == 3'(lane));
    assign slot_freed   = issue_last & (cur_lane == 3'(lane));
    assign beat_pending = buf_full[read_buf];

    // Drain reads have priority on the buffer port.
    assign write_take    = beat_pending & ~slot_full[write_slot] & ~drain_here;
    assign write_sram    = write_take & ~write_overflow;
    assign frame_written = write_take & buf_last[read_buf];

    always_ff @(posedge clk) begin
      if (!rst_n || !lane_rst_n) begin
        buf_full <= '0;
        read_buf <= 1'b0;
      end else begin
        if (beat_done) begin
          buf_full[write_buf] <= 1'b1;
        end
        if (write_take) begin
          buf_full[read_buf] <= 1'b0;
          read_buf           <= ~read_buf;
        end
      end
    end

    // A lane reset discards the slot being filled but keeps complete frames.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot     <= 1'b0;
        write_beat     <= '0;
        write_overflow <= 1'b0;
        read_slot      <= 1'b0;
        slot_full      <= '0;
        slot_user      <= '0;
        slot_last_beat <= '0;
        slot_bytes     <= '0;
        slot_tag       <= '0;
      end else begin
        if (!lane_rst_n) begin
          write_beat     <= '0;
          write_overflow <= 1'b0;
        end else if (write_take) begin
          if (buf_last[read_buf]) begin
            write_slot     <= ~write_slot;
            write_beat     <= '0;
            write_overflow <= 1'b0;
          end else if (write_beat == 7'd127) begin
            write_overflow <= 1'b1;
          end else begin
            write_beat <= write_beat + 7'd1;
          end
        end

        if (frame_written && lane_rst_n) begin
          slot_full[write_slot]      <= 1'b1;
          slot_last_beat[write_slot] <= write_overflow ? 7'd127 : write_beat;
          slot_bytes[write_slot]     <= write_overflow ? 5'd16 : buf_bytes[read_buf];
          slot_user[write_slot]      <= buf_user[read_buf] | write_overflow;
          slot_tag[write_slot]       <= buf_ticket[read_buf];
        end

        if (slot_freed) begin
          slot_full[cur_slot] <= 1'b0;
          read_slot           <= ~read_slot;
        end
      end
    end

    // The frame being drained has already left the dispatch order.
    assign slot_complete[2*lane +: 2] = slot_full &
                                        ~((cur_active && cur_lane == 3'(lane)) ? 2'(1 << cur_slot) : 2'b00);

    // -------------------------------------------------------------------------
    // Egress buffer
    // -------------------------------------------------------------------------

    logic       sram_ce;
    logic       sram_we;
    logic [7:0] sram_addr;

    assign sram_ce   = drain_here | write_sram;
    assign sram_we   = ~drain_here & write_sram;
    assign sram_addr = drain_here ? {cur_slot, cur_beat} : {write_slot, write_beat};

    psptx_sram_256x128 u_buffer (
      .clk   (clk),
      .ce    (sram_ce),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (buf_data[read_buf]),
      .rdata (lane_rdata[lane])
    );

    // -------------------------------------------------------------------------
    // Next frame for the drain
    // -------------------------------------------------------------------------

    logic next_slot;

    assign next_slot = read_slot ^ slot_freed;

    assign lane_next_slot[lane]      = next_slot;
    assign lane_next_complete[lane]  = slot_full[next_slot];
    assign lane_next_last_beat[lane] = slot_last_beat[next_slot];
    assign lane_next_bytes[lane]     = slot_bytes[next_slot];
    assign lane_next_user[lane]      = slot_user[next_slot];
    assign lane_next_ticket[lane]    = slot_tag[next_slot];

    // -------------------------------------------------------------------------
    // Link stop
    // -------------------------------------------------------------------------

    logic       reserve;
    logic [2:0] closed_frames;
    logic       stop_next;
    logic       stop_q;
    logic [2:0] stop_age;

    // The lane is paused ahead of a drain from its buffer, and when the next
    // frame would find no free slot. Words already on the link (up to six
    // after the stop) fit in the two beat buffers.
    assign reserve = (cur_active & (cur_lane == 3'(lane))) |
                     (dispatch_valid & (dispatch_lane == 3'(lane)) & lane_next_complete[lane] &
                      (~cur_active | (cur_remaining <= 7'd10)));

    assign closed_frames = 3'(slot_full[0]) + 3'(slot_full[1]) +
                           3'(buf_full[0] & buf_last[0]) + 3'(buf_full[1] & buf_last[1]) +
                           3'(word_in & rx_last);

    assign stop_next = reserve | (closed_frames >= 3'd2) | (buf_full == 2'b11);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stop_q   <= 1'b0;
        stop_age <= '0;
      end else begin
        stop_q <= stop_next;
        if (!stop_q) begin
          stop_age <= '0;
        end else if (stop_age != 3'd7) begin
          stop_age <= stop_age + 3'd1;
        end
      end
    end

    assign link_stop[lane]    = stop_q;
    assign lane_settled[lane] = (stop_age >= 3'd6);

    // -------------------------------------------------------------------------
    // Ready and credits
    // -------------------------------------------------------------------------

    logic       ready_next;
    logic       ready_q;
    logic [4:0] credit_pending;
    logic       credit_emit;
    logic       credit_q;
    logic [2:0] start_pending;
    logic       start_emit;
    logic       start_q;
    logic [1:0] start_events;

    assign ready_next = rx_ready & top_ready;

    // Credits the lane returns while the top still holds ready low are kept
    // and passed on once ready is high.
    assign credit_emit = ready_next & (rx_credit | (credit_pending != 5'd0));

    always_ff @(posedge clk) begin
      if (!rst_n || !rx_ready || !lane_rst_n) begin
        credit_pending <= '0;
      end else begin
        credit_pending <= credit_pending + 5'(rx_credit) - 5'(credit_emit);
      end
    end

    assign start_events = 2'(frame_written) + 2'(drop_in);
    assign start_emit   = ready_next & (start_pending != 3'd0);

    // Two start credits are granted each time ready rises.
    always_ff @(posedge clk) begin
      if (!rst_n || !ready_next) begin
        start_pending <= 3'd2;
      end else begin
        start_pending <= start_pending + 3'(start_events) - 3'(start_emit);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q  <= 1'b0;
        credit_q <= 1'b0;
        start_q  <= 1'b0;
      end else begin
        ready_q  <= ready_next;
        credit_q <= credit_emit;
        start_q  <= start_emit;
      end
    end

    assign ing_ready[lane]        = ready_q;
    assign ing_credit[lane]       = credit_q;
    assign ing_start_credit[lane] = start_q;

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    a_buffer_no_overflow: assert property (@(posedge clk)
      !checks_active || !lane_rst_n || !word_in || !buf_full[write_buf]);

    // The lane keeps ret_valid low while its ret_ready is low, so no word is
    // lost at the accept gate.
    a_word_needs_ready: assert property (@(posedge clk)
      !checks_active || !rx_valid || rx_ready);

  end

  // ===========================================================================
  // Drain
  // ===========================================================================

  logic       head_ready;
  logic       start_drain;
  logic [2:0] head_lane;

  logic         read_valid;
  logic [2:0]   read_lane;
  logic         read_last;
  logic [4:0]   read_bytes;
  logic         read_user;
  logic [127:0] read_data;

  logic         out_valid;
  logic [1:0]   skid_count;
  logic         skid_head;
  logic         skid_tail;
  logic [1:0][127:0] skid_data;
  logic [1:0][4:0]   skid_bytes;
  logic [1:0]   skid_last;
  logic [1:0]   skid_user;

  assign head_lane  = dispatch_lane;
  assign head_ready = dispatch_valid & dispatch_pop_ok & lane_next_complete[head_lane] &
                      lane_settled[head_lane];

  assign issue       = cur_active & issue_ok;
  assign issue_last  = issue & cur_at_last;
  assign start_drain = head_ready & (~cur_active | issue_last);

  assign dispatch_pop = start_drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_active    <= 1'b0;
      cur_lane      <= '0;
      cur_slot      <= 1'b0;
      cur_beat      <= '0;
      cur_last_beat <= '0;
      cur_bytes     <= '0;
      cur_user      <= 1'b0;
      cur_at_last   <= 1'b0;
    end else if (start_drain) begin
      cur_at_last   <= (lane_next_last_beat[head_lane] == 7'd0);
      cur_active    <= 1'b1;
      cur_lane      <= head_lane;
      cur_slot      <= lane_next_slot[head_lane];
      cur_beat      <= '0;
      cur_last_beat <= lane_next_last_beat[head_lane];
      cur_bytes     <= lane_next_bytes[head_lane];
      cur_user      <= lane_next_user[head_lane];
    end else if (issue_last) begin
      cur_active <= 1'b0;
    end else if (issue) begin
      cur_beat    <= cur_beat + 7'd1;
      cur_at_last <= (cur_beat + 7'd1 == cur_last_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lane  <= '0;
      read_last  <= 1'b0;
      read_bytes <= '0;
      read_user  <= 1'b0;
    end else begin
      read_valid <= issue;
      read_lane  <= cur_lane;
      read_last  <= issue_last;
      read_bytes <= issue_last ? cur_bytes : 5'd16;
      read_user  <= issue_last & cur_user;
    end
  end

  assign read_data = lane_rdata[read_lane];

  // ---------------------------------------------------------------------------
  // Output register and skid
  // ---------------------------------------------------------------------------

  logic         out_load;
  logic         skid_push;
  logic         skid_pop;
  logic [127:0] next_data;
  logic [4:0]   next_bytes;
  logic         next_last;
  logic         next_user;
  logic         next_valid;
  logic [15:0]  next_keep;
  logic [127:0] next_mask;

  logic         out_valid_next;
  logic [1:0]   skid_count_next;

  assign out_load   = ~out_valid | eg_tready;
  assign skid_pop   = out_load & (skid_count != 2'd0);
  assign skid_push  = read_valid & ~(out_load & (skid_count == 2'd0));
  assign next_valid = (skid_count != 2'd0) | read_valid;

  always_comb begin
    if (skid_count != 2'd0) begin
      next_data  = skid_data[skid_head];
      next_bytes = skid_bytes[skid_head];
      next_last  = skid_last[skid_head];
      next_user  = skid_user[skid_head];
    end else begin
      next_data  = read_data;
      next_bytes = read_bytes;
      next_last  = read_last;
      next_user  = read_user;
    end
  end

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      next_keep[index]           = (5'(index) < next_bytes);
      next_mask[8*index +: 8]    = {8{next_keep[index]}};
    end
  end

  assign out_valid_next  = out_load ? next_valid : out_valid;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // Reads are issued while the output register, the skid and the read in
  // flight hold fewer than three beats. The count is registered to keep the
  // stream ready off the drain control.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ok <= 1'b0;
    end else begin
      issue_ok <= (3'(out_valid_next) + 3'(skid_count_next) + 3'(issue)) < 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_head  <= 1'b0;
      skid_tail  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_tail <= ~skid_tail;
      end
      if (skid_pop) begin
        skid_head <= ~skid_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_push) begin
      skid_data[skid_tail]  <= read_data;
      skid_bytes[skid_tail] <= read_bytes;
      skid_last[skid_tail]  <= read_last;
      skid_user[skid_tail]  <= read_user;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      eg_tdata  <= '0;
      eg_tkeep  <= '0;
      eg_tlast  <= 1'b0;
      eg_tuser  <= 1'b0;
    end else if (out_load) begin
      out_valid <= next_valid;
      if (next_valid) begin
        eg_tdata <= next_data & next_mask;
        eg_tkeep <= next_keep;
        eg_tlast <= next_last;
        eg_tuser <= next_user;
      end
    end
  end

  assign eg_tvalid = out_valid;

  // ===========================================================================
  // Assertions
  // ===========================================================================

  a_drain_in_order: assert property (@(posedge clk)
    !checks_active || !start_drain || (dispatch_ticket == lane_next_ticket[head_lane]));

  a_skid_no_overflow: assert property (@(posedge clk)
    !checks_active || !(skid_push && !skid_pop && skid_count == 2'd2));

  a_stream_stable: assert property (@(posedge clk)
    !checks_active || !$past(eg_tvalid && !eg_tready) ||
    (eg_tvalid && eg_tdata == $past(eg_tdata) && eg_tlast == $past(eg_tlast)));

endmodule
