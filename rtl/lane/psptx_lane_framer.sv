// ============================================================================
// psptx_lane_framer.sv
// PSP header insertion and GCM block alignment
// ============================================================================

module psptx_lane_framer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beats from the ingress FIFO
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic         beat_sop,
  input  logic         beat_eop,
  input  logic [4:0]   beat_bytes,
  input  logic [127:0] beat_data,

  // Descriptors
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [182:0] desc_fields,
  input  logic [127:0] desc_key,
  input  logic         desc_drop,

  // Packet starts and counter block requests
  output logic         start_valid,
  input  logic         start_ready,
  output logic [127:0] start_key,
  output logic [95:0]  start_nonce,
  output logic         text_request,
  output logic         text_close,

  // Records, byte 0 in [7:0], zero beyond record_bytes
  output logic         record_valid,
  input  logic         record_ready,
  output logic [2:0]   record_kind,
  output logic [127:0] record_data,
  output logic [4:0]   record_bytes,
  output logic         record_user
);

  localparam logic [2:0] KIND_CLEAR  = 3'd0;
  localparam logic [2:0] KIND_HEADER = 3'd1;
  localparam logic [2:0] KIND_AAD    = 3'd2;
  localparam logic [2:0] KIND_TEXT   = 3'd3;
  localparam logic [2:0] KIND_LENGTH = 3'd4;
  localparam logic [2:0] KIND_DROP   = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    HEADER,
    AAD,
    TEXT,
    LENGTH,
    DROP
  } state_t;

  // Byte 2008 lies in beat 125, and later bytes are discarded
  localparam logic [6:0]  LAST_BEAT = 7'd125;
  localparam logic [11:0] NO_END    = 12'hfff;

  state_t state;

  // ==========================================================================
  // Packet fields
  // ==========================================================================
  // Positions count stream bytes plus 16, so that the cookie, which sits 8
  // bytes ahead of the insertion offset in the AAD, never has a negative
  // position. The window starts with an empty beat below byte 0.

  logic [31:0]  spi;
  logic [63:0]  iv;
  logic [63:0]  cookie;
  logic [7:0]   next_header;
  logic [5:0]   crypt_offset;
  logic         cookie_valid;
  logic [8:0]   aad_start_q;
  logic [9:0]   aad_end_q;
  logic [11:0]  aad_start;
  logic [11:0]  aad_end;
  logic         desc_take;
  logic         fields_clk;

  assign desc_ready   = (state == IDLE) && (desc_drop || start_ready);
  assign desc_take    = desc_valid && desc_ready;
  assign start_valid  = (state == IDLE) && desc_valid && !desc_drop;
  assign start_key    = desc_key;
  assign start_nonce  = {desc_fields[182:151], desc_fields[150:87]};

  psptx_icg u_fields_icg (
    .clk         (clk),
    .enable      (desc_take),
    .test_enable (scan_en),
    .gclk        (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    spi          <= desc_fields[182:151];
    iv           <= desc_fields[150:87];
    cookie       <= desc_fields[86:23];
    next_header  <= desc_fields[22:15];
    crypt_offset <= desc_fields[6:1];
    cookie_valid <= desc_fields[0];
    aad_start_q  <= 9'd16 + {1'd0, desc_fields[14:7]} - {5'd0, desc_fields[0], 3'd0};
    aad_end_q    <= 10'd16 + {2'd0, desc_fields[14:7]} + {2'd0, desc_fields[6:1], 2'd0};
  end

  assign aad_start = {3'd0, aad_start_q};
  assign aad_end   = {2'd0, aad_end_q};

  // ==========================================================================
  // Byte window
  // ==========================================================================

  logic [127:0] window_low;
  logic [127:0] window_high;
  logic         high_valid;
  logic [6:0]   window_beat;
  logic [6:0]   beat_count;
  logic         started;
  logic         ended;
  logic         end_fresh;
  logic         skipping;
  logic         oversize;
  logic [11:0]  end_position;
  logic [11:0]  position;
  logic         position_past;
  logic         cookie_past;
  logic         active;
  logic         window_shift;
  logic         beat_take;
  logic         beat_discard;
  logic         beat_load;
  logic         load_ready;
  logic         cut_beat;
  logic [4:0]   load_bytes;
  logic         high_clk;
  logic         low_clk;

  assign active = (state == CLEAR) || (state == HEADER) || (state == AAD) || (state == TEXT);

  // The lower window beat is released once neither the position nor, while
  // the clear bytes run, the cookie's place in the AAD still lies in it
  assign position_past = (position[11:4] > {1'b0, window_beat});
  assign cookie_past   = (state != CLEAR) || (aad_start[11:4] > {1'b0, window_beat});
  assign window_shift  = active && position_past && cookie_past && (high_valid || ended);
  assign load_ready    = active && !ended && (!high_valid || window_shift);
  assign beat_discard  = !started && !beat_sop;
  assign beat_ready    = (state != IDLE) && (skipping || beat_discard || load_ready);
  assign beat_take     = beat_valid && beat_ready;
  assign beat_load     = beat_take && !skipping && !beat_discard;
  assign cut_beat      = (beat_count == LAST_BEAT);
  assign load_bytes    = (cut_beat && beat_bytes > 5'd8) ? 5'd8 : beat_bytes;

  psptx_icg u_high_icg (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gclk        (high_clk)
  );

  always_ff @(posedge high_clk) begin
    window_high <= beat_data;
  end

  psptx_icg u_low_icg (
    .clk         (clk),
    .enable      (window_shift),
    .test_enable (scan_en),
    .gclk        (low_clk)
  );

  always_ff @(posedge low_clk) begin
    window_low <= window_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_valid   <= 1'b0;
      window_beat  <= '0;
      beat_count   <= '0;
      started      <= 1'b0;
      ended        <= 1'b0;
      skipping     <= 1'b0;
      oversize     <= 1'b0;
      end_position <= NO_END;
      end_fresh    <= 1'b0;
    end else if (desc_take) begin
      high_valid   <= 1'b0;
      window_beat  <= '0;
      beat_count   <= '0;
      started      <= 1'b0;
      ended        <= 1'b0;
      skipping     <= desc_drop;
      oversize     <= 1'b0;
      end_position <= NO_END;
      end_fresh    <= 1'b0;
    end else begin
      end_fresh <= beat_load && (beat_eop || cut_beat);

      if (beat_load) begin
        high_valid <= 1'b1;
      end else if (window_shift) begin
        high_valid <= 1'b0;
      end

      if (window_shift) begin
        window_beat <= window_beat + 7'd1;
      end

      if (beat_take && !beat_discard) begin
        started <= 1'b1;
      end

      if (beat_take && skipping && !beat_discard && beat_eop) begin
        skipping <= 1'b0;
      end

      if (beat_load) begin
        beat_count <= beat_count + 7'd1;
        if (beat_eop || cut_beat) begin
          ended        <= 1'b1;
          end_position <= load_bytes[4] ? {1'b0, beat_count + 7'd2, 4'd0}
                                        : {1'b0, beat_count + 7'd1, load_bytes[3:0]};
        end
        if (cut_beat && (!beat_eop || beat_bytes > 5'd8)) begin
          oversize <= 1'b1;
        end
        if (cut_beat && !beat_eop) begin
          skipping <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Record sizing
  // ==========================================================================

  logic [12:0] segment_left;
  logic [12:0] end_left;
  logic [4:0]  segment_count;
  logic [4:0]  end_count;
  logic [4:0]  real_count;
  logic [5:0]  needed_end;
  logic [4:0]  offset;
  logic        offset_ok;
  logic        cookie_first;
  logic [4:0]  count;
  logic [4:0]  plan_count;
  logic        segment_done;
  logic        data_ready;

  // Bytes left in the segment and in the packet, each capped at one block
  always_comb begin
    if (segment_left[12]) begin
      segment_count = 5'd0;
    end else if (segment_left[11:4] != 8'd0) begin
      segment_count = 5'd16;
    end else begin
      segment_count = {1'b0, segment_left[3:0]};
    end

    if (!ended) begin
      end_count = 5'd16;
    end else if (end_left[12]) begin
      end_count = 5'd0;
    end else if (end_left[11:4] != 8'd0) begin
      end_count = 5'd16;
    end else begin
      end_count = {1'b0, end_left[3:0]};
    end
  end

  assign real_count   = (segment_count < end_count) ? segment_count : end_count;
  assign segment_done = !cookie_first && (real_count == 5'd0);
  assign count        = (cookie_first && real_count < 5'd8) ? 5'd8 : real_count;

  // Window bytes present are the lower beat and, once loaded, the upper one
  assign needed_end = {1'b0, offset} + {1'b0, segment_count};
  assign data_ready = ended || (needed_end <= {high_valid, ~high_valid, 4'd0});

  // Offset of the record start in the window, valid while it is at most 16
  assign offset    = {position[4] ^ window_beat[0], position[3:0]};
  assign offset_ok = (offset <= 5'd16);

  // ==========================================================================
  // Record data
  // ==========================================================================

  logic [255:0] window;
  logic [127:0] shifted;
  logic [127:0] aligned;
  logic [127:0] header_block;
  logic [127:0] length_block;
  logic [8:0]   aad_bytes;
  logic [10:0]  text_bytes;
  logic [11:0]  aad_length;

  assign window  = {window_high, window_low};
  assign shifted = 128'(window >> {offset, 3'd0});

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      if (cookie_first && index < 8) begin
        aligned[8 * index +: 8] = cookie[63 - 8 * index -: 8];
      end else if (index < plan_count) begin
        aligned[8 * index +: 8] = shifted[8 * index +: 8];
      end else begin
        aligned[8 * index +: 8] = 8'd0;
      end
    end
  end

  assign header_block = {iv[7:0], iv[15:8], iv[23:16], iv[31:24],
                         iv[39:32], iv[47:40], iv[55:48], iv[63:56],
                         spi[7:0], spi[15:8], spi[23:16], spi[31:24],
                         cookie_valid ? 8'h03 : 8'h01,
                         2'b00, crypt_offset,
                         cookie_valid ? 8'h02 : 8'h01,
                         next_header};

  // GCM length block with the bit lengths of AAD and ciphertext
  logic [127:0] length_big_endian;

  assign aad_length        = 12'd16 + {3'd0, aad_bytes};
  assign length_big_endian = {49'd0, aad_length, 3'd0, 50'd0, text_bytes, 3'd0};

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      length_block[8 * index +: 8] = length_big_endian[127 - 8 * index -: 8];
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // A window record takes two cycles: the first sizes it into the plan
  // registers, the second emits it and advances the position. This keeps the
  // sizing arithmetic out of the position loop.

  logic         record_free;
  logic         emit;
  logic         plan_valid;
  logic         plan_done;
  logic         window_state;
  logic         plan_take;
  logic         plan_emit;
  logic         plan_finish;
  logic         record_clk;
  logic [2:0]   emit_kind;
  logic [127:0] emit_data;
  logic [4:0]   emit_bytes;
  logic         emit_user;
  logic         malformed;

  assign record_free  = !record_valid || record_ready;
  assign malformed    = oversize || (end_position < aad_end);
  assign window_state = (state == CLEAR) || (state == AAD) || (state == TEXT);

  // The cycle after the last beat is loaded only refreshes the bytes left
  // in the packet, so no record is sized or emitted in it
  assign plan_take    = window_state && !end_fresh && !plan_valid && (segment_done || (data_ready && offset_ok));
  assign plan_emit    = window_state && !end_fresh && plan_valid && !plan_done && record_free;
  assign plan_finish  = window_state && !end_fresh && plan_valid && plan_done && record_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid <= 1'b0;
      plan_done  <= 1'b0;
      plan_count <= '0;
    end else if (plan_take) begin
      plan_valid <= 1'b1;
      plan_done  <= segment_done;
      plan_count <= count;
    end else if (plan_emit || plan_finish) begin
      plan_valid <= 1'b0;
    end
  end

  always_comb begin
    emit       = 1'b0;
    emit_kind  = KIND_CLEAR;
    emit_data  = aligned;
    emit_bytes = plan_count;
    emit_user  = 1'b0;
    case (state)
      CLEAR: begin
        emit = plan_emit;
      end
      HEADER: begin
        emit       = record_free;
        emit_kind  = KIND_HEADER;
        emit_data  = header_block;
        emit_bytes = 5'd16;
      end
      AAD: begin
        emit      = plan_emit;
        emit_kind = KIND_AAD;
      end
      TEXT: begin
        emit      = plan_emit;
        emit_kind = KIND_TEXT;
      end
      LENGTH: begin
        emit       = !skipping && record_free;
        emit_kind  = KIND_LENGTH;
        emit_data  = length_block;
        emit_bytes = 5'd16;
        emit_user  = malformed;
      end
      DROP: begin
        emit       = !skipping && record_free;
        emit_kind  = KIND_DROP;
        emit_data  = '0;
        emit_bytes = 5'd0;
      end
      default: begin
        emit = 1'b0;
      end
    endcase
  end

  assign text_request = plan_emit && (state == TEXT);
  assign text_close   = plan_finish && (state == TEXT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      position     <= 12'd16;
      segment_left <= '0;
      end_left     <= '0;
      cookie_first <= 1'b0;
      aad_bytes    <= '0;
      text_bytes   <= '0;
    end else begin
      if (end_fresh) begin
        end_left <= {1'b0, end_position} - {1'b0, position};
      end

      case (state)
        IDLE: begin
          if (desc_take) begin
            state       <= desc_drop ? DROP : CLEAR;
            position    <= 12'd16;
            segment_left <= {5'd0, desc_fields[14:7]};
            aad_bytes   <= '0;
            text_bytes  <= '0;
          end
        end
        CLEAR: begin
          if (plan_finish) begin
            state       <= HEADER;
            position     <= aad_start;
            segment_left <= {5'd0, crypt_offset, 2'd0} + {9'd0, cookie_valid, 3'd0};
            end_left     <= {1'b0, end_position} - {1'b0, aad_start};
          end else if (plan_emit) begin
            position     <= position + {7'd0, plan_count};
            segment_left <= segment_left - {8'd0, plan_count};
            end_left     <= end_left - {8'd0, plan_count};
          end
        end
        HEADER: begin
          if (emit) begin
            state        <= AAD;
            cookie_first <= cookie_valid;
          end
        end
        AAD: begin
          if (plan_finish) begin
            state       <= TEXT;
            position     <= aad_end;
            segment_left <= {1'b0, NO_END};
            end_left     <= {1'b0, end_position} - {1'b0, aad_end};
          end else if (plan_emit) begin
            position     <= position + {7'd0, plan_count};
            segment_left <= segment_left - {8'd0, plan_count};
            end_left     <= end_left - {8'd0, plan_count};
            aad_bytes    <= aad_bytes + {4'd0, plan_count};
            cookie_first <= 1'b0;
          end
        end
        TEXT: begin
          if (plan_finish) begin
            state <= LENGTH;
          end else if (plan_emit) begin
            position   <= position + {7'd0, plan_count};
            end_left   <= end_left - {8'd0, plan_count};
            text_bytes <= text_bytes + {6'd0, plan_count};
          end
        end
        LENGTH: begin
          if (emit) begin
            state <= IDLE;
          end
        end
        DROP: begin
          if (emit) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Record register
  // ==========================================================================

  psptx_icg u_record_icg (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_kind  <= emit_kind;
    record_data  <= emit_data;
    record_bytes <= emit_bytes;
    record_user  <= emit_user;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (emit) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

endmodule
