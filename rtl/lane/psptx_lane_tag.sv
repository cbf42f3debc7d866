// ============================================================================
// psptx_lane_tag.sv
// Output frame packing and tag append
// ============================================================================

module psptx_lane_tag (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Records in frame order
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_user,

  // GHASH result, byte 0 in [7:0]
  input  logic         hash_valid,
  output logic         hash_ready,
  input  logic [127:0] hash_data,

  // E(K, J0), byte 0 in [127:120]
  input  logic         j0_valid,
  output logic         j0_ready,
  input  logic [127:0] j0_data,

  // Frame beats to the egress FIFO
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_last,
  output logic         out_user,
  output logic         out_drop
);

  localparam logic [2:0] KIND_LENGTH = 3'd4;
  localparam logic [2:0] KIND_DROP   = 3'd5;

  typedef enum logic [1:0] {
    PACK,
    TAG_WAIT,
    FLUSH
  } state_t;

  state_t state;

  // ==========================================================================
  // E(K, J0) queue
  // ==========================================================================
  // Two entries, because the next packet's E(K, J0) leaves the AES core
  // before the current packet's GHASH has ended.

  logic [255:0] j0_words;
  logic [1:0]   j0_count;
  logic         j0_write;
  logic         j0_read;
  logic         j0_push;
  logic         j0_pop;

  assign j0_ready = (j0_count != 2'd2);
  assign j0_push  = j0_valid && j0_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_j0
    logic         entry_clk;
    logic [127:0] word;

    psptx_icg u_icg (
      .clk         (clk),
      .enable      (j0_push && (j0_write == entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      for (int index = 0; index < 16; index++) begin
        word[8 * index +: 8] <= j0_data[127 - 8 * index -: 8];
      end
    end

    assign j0_words[128 * entry +: 128] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      j0_count <= '0;
      j0_write <= 1'b0;
      j0_read  <= 1'b0;
    end else begin
      j0_count <= j0_count + {1'b0, j0_push} - {1'b0, j0_pop};
      if (j0_push) begin
        j0_write <= ~j0_write;
      end
      if (j0_pop) begin
        j0_read <= ~j0_read;
      end
    end
  end

  // ==========================================================================
  // Byte packer
  // ==========================================================================

  logic [119:0] pending;
  logic [3:0]   level;
  logic         frame_user;
  logic         output_free;
  logic         tag_step;
  logic [127:0] pack_data;
  logic [4:0]   pack_bytes;
  logic [247:0] combined;
  logic [5:0]   total;
  logic         pack;
  logic         beat_full;
  logic         emit;
  logic [127:0] emit_data;
  logic [4:0]   emit_bytes;
  logic         emit_last;
  logic         emit_drop;

  assign output_free = !out_valid || out_ready;
  assign tag_step    = (state == TAG_WAIT) && hash_valid && (j0_count != 2'd0) && output_free;
  assign in_ready    = (state == PACK) && output_free;
  assign hash_ready  = tag_step;
  assign j0_pop      = tag_step;

  assign pack_data  = tag_step ? (hash_data ^ j0_words[128 * j0_read +: 128]) : in_data;
  assign pack_bytes = tag_step ? 5'd16 : in_bytes;
  assign combined   = {128'd0, pending} | ({120'd0, pack_data} << {level, 3'd0});
  assign total      = {2'd0, level} + {1'b0, pack_bytes};
  assign beat_full  = (total >= 6'd16);

  assign pack = tag_step || (in_valid && in_ready && (in_kind != KIND_LENGTH) && (in_kind != KIND_DROP));

  always_comb begin
    emit       = 1'b0;
    emit_data  = combined[127:0];
    emit_bytes = 5'd16;
    emit_last  = 1'b0;
    emit_drop  = 1'b0;
    if (state == FLUSH) begin
      emit       = output_free;
      emit_data  = {8'd0, pending};
      emit_bytes = {1'b0, level};
      emit_last  = 1'b1;
    end else if (tag_step) begin
      emit      = 1'b1;
      emit_last = (level == 4'd0);
    end else if (in_valid && in_ready && in_kind == KIND_DROP) begin
      emit       = 1'b1;
      emit_data  = '0;
      emit_bytes = 5'd0;
      emit_last  = 1'b1;
      emit_drop  = 1'b1;
    end else if (pack) begin
      emit = beat_full;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= PACK;
      pending    <= '0;
      level      <= '0;
      frame_user <= 1'b0;
    end else begin
      if (pack) begin
        if (beat_full) begin
          pending <= combined[247:128];
          level   <= 4'(total - 6'd16);
        end else begin
          pending <= combined[119:0];
          level   <= total[3:0];
        end
      end else if (state == FLUSH && output_free) begin
        pending <= '0;
        level   <= '0;
      end

      case (state)
        PACK: begin
          if (in_valid && in_ready && in_kind == KIND_LENGTH) begin
            state      <= TAG_WAIT;
            frame_user <= in_user;
          end
        end
        TAG_WAIT: begin
          if (tag_step) begin
            state <= (level == 4'd0) ? PACK : FLUSH;
          end
        end
        default: begin
          if (output_free) begin
            state <= PACK;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic output_clk;

  psptx_icg u_output_icg (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_data  <= emit_data;
    out_bytes <= emit_bytes;
    out_last  <= emit_last;
    out_user  <= emit_last && !emit_drop && frame_user;
    out_drop  <= emit_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

endmodule
