// ============================================================================
// psptx_lane_crypt.sv
// Keystream XOR and record fork to GHASH and output
// ============================================================================

module psptx_lane_crypt (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Records from the framer queue
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [2:0]   in_kind,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic         in_user,

  // Keystream, byte 0 in [127:120]
  input  logic         stream_valid,
  output logic         stream_ready,
  input  logic [127:0] stream_data,

  // GHASH blocks
  output logic         hash_valid,
  input  logic         hash_ready,
  output logic [127:0] hash_data,
  output logic         hash_first,
  output logic         hash_last,

  // Records to the output packer
  output logic         out_valid,
  input  logic         out_ready,
  output logic [2:0]   out_kind,
  output logic [127:0] out_data,
  output logic [4:0]   out_bytes,
  output logic         out_user
);

  localparam logic [2:0] KIND_CLEAR  = 3'd0;
  localparam logic [2:0] KIND_HEADER = 3'd1;
  localparam logic [2:0] KIND_TEXT   = 3'd3;
  localparam logic [2:0] KIND_LENGTH = 3'd4;
  localparam logic [2:0] KIND_DROP   = 3'd5;

  // ==========================================================================
  // Keystream buffer
  // ==========================================================================

  logic [255:0] stream_words;
  logic [1:0]   stream_count;
  logic         stream_write;
  logic         stream_read;
  logic         stream_push;
  logic         stream_pop;

  assign stream_ready = (stream_count != 2'd2);
  assign stream_push  = stream_valid && stream_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_stream
    logic         entry_clk;
    logic [127:0] word;

    psptx_icg u_icg (
      .clk         (clk),
      .enable      (stream_push && (stream_write == entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // Stored in record byte order
    always_ff @(posedge entry_clk) begin
      for (int index = 0; index < 16; index++) begin
        word[8 * index +: 8] <= stream_data[127 - 8 * index -: 8];
      end
    end

    assign stream_words[128 * entry +: 128] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_count <= '0;
      stream_write <= 1'b0;
      stream_read  <= 1'b0;
    end else begin
      stream_count <= stream_count + {1'b0, stream_push} - {1'b0, stream_pop};
      if (stream_push) begin
        stream_write <= ~stream_write;
      end
      if (stream_pop) begin
        stream_read <= ~stream_read;
      end
    end
  end

  // ==========================================================================
  // Encryption
  // ==========================================================================

  logic         hash_pending;
  logic         out_pending;
  logic         output_free;
  logic         is_text;
  logic         take;
  logic [127:0] stream_mask;
  logic [127:0] cipher;
  logic         output_clk;

  assign output_free = (!hash_pending || hash_ready) && (!out_pending || out_ready);
  assign is_text     = (in_kind == KIND_TEXT);
  assign in_ready    = output_free && (!is_text || (stream_count != 2'd0));
  assign take        = in_valid && in_ready;
  assign stream_pop  = take && is_text;

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      stream_mask[8 * index +: 8] = (index < in_bytes) ? 8'hff : 8'h00;
    end
  end

  assign cipher = is_text ? (in_data ^ (stream_words[128 * stream_read +: 128] & stream_mask)) : in_data;

  psptx_icg u_output_icg (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    out_kind  <= in_kind;
    out_data  <= cipher;
    out_bytes <= in_bytes;
    out_user  <= in_user;
  end

  // ==========================================================================
  // Fork
  // ==========================================================================
  // Each side takes its copy on its own handshake, and the register reloads
  // once both copies are gone.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_pending <= 1'b0;
      out_pending  <= 1'b0;
    end else if (take) begin
      hash_pending <= (in_kind != KIND_CLEAR) && (in_kind != KIND_DROP);
      out_pending  <= 1'b1;
    end else begin
      if (hash_ready) begin
        hash_pending <= 1'b0;
      end
      if (out_ready) begin
        out_pending <= 1'b0;
      end
    end
  end

  assign hash_valid = hash_pending;
  assign hash_data  = out_data;
  assign hash_first = (out_kind == KIND_HEADER);
  assign hash_last  = (out_kind == KIND_LENGTH);
  assign out_valid  = out_pending;

endmodule
