// ============================================================================
// psptx_lane.sv
// Crypto lane partition
// ============================================================================

module psptx_lane #(
  parameter int GHASH_DIGIT = 16
) (
  input  logic         cclk,
  input  logic         pclk,
  input  logic         crst_n,
  input  logic         prst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [2:0]   lane_id,

  // Ingress beat bus
  input  logic         west_beat_valid,
  input  logic [2:0]   west_beat_lane,
  input  logic         west_beat_sop,
  input  logic         west_beat_eop,
  input  logic [4:0]   west_beat_bytes,
  input  logic [127:0] west_beat_data,
  output logic         east_beat_valid,
  output logic [2:0]   east_beat_lane,
  output logic         east_beat_sop,
  output logic         east_beat_eop,
  output logic [4:0]   east_beat_bytes,
  output logic [127:0] east_beat_data,

  // Descriptor bus
  input  logic         west_desc_valid,
  input  logic [2:0]   west_desc_lane,
  input  logic         west_desc_key,
  input  logic         west_desc_seq,
  input  logic         west_desc_drop,
  input  logic [182:0] west_desc_data,
  output logic         east_desc_valid,
  output logic [2:0]   east_desc_lane,
  output logic         east_desc_key,
  output logic         east_desc_seq,
  output logic         east_desc_drop,
  output logic [182:0] east_desc_data,

  // Link stop
  input  logic [7:0]   west_link_stop,
  output logic [7:0]   east_link_stop,

  // Return bundle
  input  logic [6:0]   east_ret_valid,
  input  logic [6:0]   east_ret_last,
  input  logic [6:0]   east_ret_drop,
  input  logic [6:0]   east_ret_user,
  input  logic [6:0]   east_ret_credit,
  input  logic [6:0]   east_ret_ready,
  input  logic [13:0]  east_ret_bytes,
  input  logic [223:0] east_ret_data,
  output logic [7:0]   west_ret_valid,
  output logic [7:0]   west_ret_last,
  output logic [7:0]   west_ret_drop,
  output logic [7:0]   west_ret_user,
  output logic [7:0]   west_ret_credit,
  output logic [7:0]   west_ret_ready,
  output logic [15:0]  west_ret_bytes,
  output logic [255:0] west_ret_data
);

  // Chains are stitched after placement
  assign scan_out = 2'b00;

  // ==========================================================================
  // Feedthroughs
  // ==========================================================================

  assign east_beat_valid = west_beat_valid;
  assign east_beat_lane  = west_beat_lane;
  assign east_beat_sop   = west_beat_sop;
  assign east_beat_eop   = west_beat_eop;
  assign east_beat_bytes = west_beat_bytes;
  assign east_beat_data  = west_beat_data;

  assign east_desc_valid = west_desc_valid;
  assign east_desc_lane  = west_desc_lane;
  assign east_desc_key   = west_desc_key;
  assign east_desc_seq   = west_desc_seq;
  assign east_desc_drop  = west_desc_drop;
  assign east_desc_data  = west_desc_data;

  assign east_link_stop  = west_link_stop;

  // ==========================================================================
  // Return bundle
  // ==========================================================================
  // Position 0 carries this lane's own link, and east position p moves to p + 1.

  logic        link_valid;
  logic        link_last;
  logic        link_drop;
  logic        link_user;
  logic [1:0]  link_bytes;
  logic [31:0] link_data;
  logic        link_credit;
  logic        link_ready;
  logic        link_enable;

  assign west_ret_valid  = {east_ret_valid, link_valid};
  assign west_ret_last   = {east_ret_last, link_last};
  assign west_ret_drop   = {east_ret_drop, link_drop};
  assign west_ret_user   = {east_ret_user, link_user};
  assign west_ret_credit = {east_ret_credit, link_credit};
  assign west_ret_ready  = {east_ret_ready, link_ready};
  assign west_ret_bytes  = {east_ret_bytes, link_bytes};
  assign west_ret_data   = {east_ret_data, link_data};

  // ==========================================================================
  // Ingress side and resets
  // ==========================================================================

  logic         core_rst_n;
  logic         edge_rst_n;
  logic         core_pointer_rst_n;
  logic         edge_pointer_rst_n;
  logic         beat_valid;
  logic         beat_ready;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_bytes;
  logic [127:0] beat_data;
  logic         desc_valid;
  logic         desc_ready;
  logic [182:0] desc_fields;
  logic [127:0] desc_key;
  logic         desc_drop;

  psptx_lane_rx u_rx (
    .cclk               (cclk),
    .pclk               (pclk),
    .crst_n             (crst_n),
    .prst_n             (prst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .lane_id            (lane_id),
    .west_beat_valid    (west_beat_valid),
    .west_beat_lane     (west_beat_lane),
    .west_beat_sop      (west_beat_sop),
    .west_beat_eop      (west_beat_eop),
    .west_beat_bytes    (west_beat_bytes),
    .west_beat_data     (west_beat_data),
    .west_desc_valid    (west_desc_valid),
    .west_desc_lane     (west_desc_lane),
    .west_desc_key      (west_desc_key),
    .west_desc_seq      (west_desc_seq),
    .west_desc_drop     (west_desc_drop),
    .west_desc_data     (west_desc_data),
    .core_rst_n         (core_rst_n),
    .core_pointer_rst_n (core_pointer_rst_n),
    .edge_rst_n         (edge_rst_n),
    .edge_pointer_rst_n (edge_pointer_rst_n),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_sop           (beat_sop),
    .beat_eop           (beat_eop),
    .beat_bytes         (beat_bytes),
    .beat_data          (beat_data),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_fields        (desc_fields),
    .desc_key           (desc_key),
    .desc_drop          (desc_drop),
    .ret_credit         (link_credit),
    .ret_ready          (link_ready),
    .ready_next         (link_enable)
  );

  // ==========================================================================
  // Framer
  // ==========================================================================

  logic         start_valid;
  logic         start_ready;
  logic [127:0] start_key;
  logic [95:0]  start_nonce;
  logic         text_request;
  logic         text_close;
  logic         framer_valid;
  logic         framer_ready;
  logic [2:0]   framer_kind;
  logic [127:0] framer_data;
  logic [4:0]   framer_bytes;
  logic         framer_user;

  psptx_lane_framer u_framer (
    .clk          (cclk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_sop     (beat_sop),
    .beat_eop     (beat_eop),
    .beat_bytes   (beat_bytes),
    .beat_data    (beat_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_fields  (desc_fields),
    .desc_key     (desc_key),
    .desc_drop    (desc_drop),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_key    (start_key),
    .start_nonce  (start_nonce),
    .text_request (text_request),
    .text_close   (text_close),
    .record_valid (framer_valid),
    .record_ready (framer_ready),
    .record_kind  (framer_kind),
    .record_data  (framer_data),
    .record_bytes (framer_bytes),
    .record_user  (framer_user)
  );

  // Record queue
  // Four records let the framer run ahead to the next packet's first
  // payload blocks while the packer waits for a tag, so that the AES core
  // gets its counter requests in time.
  logic         record_valid;
  logic         record_ready;
  logic [136:0] record_word;

  psptx_lane_queue #(
    .WIDTH     (137),
    .ADDR_BITS (2)
  ) u_record_queue (
    .clk       (cclk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (framer_valid),
    .in_ready  (framer_ready),
    .in_data   ({framer_user, framer_bytes, framer_kind, framer_data}),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  (record_word)
  );

  // ==========================================================================
  // AES core
  // ==========================================================================

  logic         aes_valid;
  logic         aes_ready;
  logic [1:0]   aes_kind;
  logic [127:0] aes_data;
  logic         key_ready;
  logic         j0_ready;
  logic         stream_ready;

  psptx_lane_aes u_aes (
    .clk          (cclk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start_valid  (start_valid),
    .start_ready  (start_ready),
    .start_key    (start_key),
    .start_nonce  (start_nonce),
    .text_request (text_request),
    .text_close   (text_close),
    .result_valid (aes_valid),
    .result_ready (aes_ready),
    .result_kind  (aes_kind),
    .result_data  (aes_data)
  );

  always_comb begin
    case (aes_kind)
      2'd0:    aes_ready = key_ready;
      2'd1:    aes_ready = j0_ready;
      default: aes_ready = stream_ready;
    endcase
  end

  // ==========================================================================
  // Keystream XOR
  // ==========================================================================

  logic         hash_block_valid;
  logic         hash_block_ready;
  logic [127:0] hash_block_data;
  logic         hash_block_first;
  logic         hash_block_last;
  logic         cipher_valid;
  logic         cipher_ready;
  logic [2:0]   cipher_kind;
  logic [127:0] cipher_data;
  logic [4:0]   cipher_bytes;
  logic         cipher_user;

  psptx_lane_crypt u_crypt (
    .clk          (cclk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (record_valid),
    .in_ready     (record_ready),
    .in_kind      (record_word[130:128]),
    .in_data      (record_word[127:0]),
    .in_bytes     (record_word[135:131]),
    .in_user      (record_word[136]),
    .stream_valid (aes_valid && aes_kind == 2'd2),
    .stream_ready (stream_ready),
    .stream_data  (aes_data),
    .hash_valid   (hash_block_valid),
    .hash_ready   (hash_block_ready),
    .hash_data    (hash_block_data),
    .hash_first   (hash_block_first),
    .hash_last    (hash_block_last),
    .out_valid    (cipher_valid),
    .out_ready    (cipher_ready),
    .out_kind     (cipher_kind),
    .out_data     (cipher_data),
    .out_bytes    (cipher_bytes),
    .out_user     (cipher_user)
  );

  // ==========================================================================
  // GHASH
  // ==========================================================================

  logic         hash_valid;
  logic         hash_ready;
  logic [127:0] hash_data;

  psptx_lane_ghash #(
    .GHASH_DIGIT (GHASH_DIGIT)
  ) u_ghash (
    .clk         (cclk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .key_valid   (aes_valid && aes_kind == 2'd0),
    .key_ready   (key_ready),
    .key_data    (aes_data),
    .block_valid (hash_block_valid),
    .block_ready (hash_block_ready),
    .block_data  (hash_block_data),
    .block_first (hash_block_first),
    .block_last  (hash_block_last),
    .hash_valid  (hash_valid),
    .hash_ready  (hash_ready),
    .hash_data   (hash_data)
  );

  // ==========================================================================
  // Output packer
  // ==========================================================================

  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [4:0]   out_bytes;
  logic         out_last;
  logic         out_user;
  logic         out_drop;

  psptx_lane_tag u_tag (
    .clk        (cclk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (cipher_valid),
    .in_ready   (cipher_ready),
    .in_kind    (cipher_kind),
    .in_data    (cipher_data),
    .in_bytes   (cipher_bytes),
    .in_user    (cipher_user),
    .hash_valid (hash_valid),
    .hash_ready (hash_ready),
    .hash_data  (hash_data),
    .j0_valid   (aes_valid && aes_kind == 2'd1),
    .j0_ready   (j0_ready),
    .j0_data    (aes_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_bytes  (out_bytes),
    .out_last   (out_last),
    .out_user   (out_user),
    .out_drop   (out_drop)
  );

  // ==========================================================================
  // Egress side
  // ==========================================================================

  psptx_lane_tx u_tx (
    .cclk               (cclk),
    .pclk               (pclk),
    .core_rst_n         (core_rst_n),
    .core_pointer_rst_n (core_pointer_rst_n),
    .edge_rst_n         (edge_rst_n),
    .edge_pointer_rst_n (edge_pointer_rst_n),
    .link_enable        (link_enable),
    .scan_en            (scan_en),
    .lane_id            (lane_id),
    .west_link_stop     (west_link_stop),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_bytes          (out_bytes),
    .out_last           (out_last),
    .out_user           (out_user),
    .out_drop           (out_drop),
    .ret_valid          (link_valid),
    .ret_last           (link_last),
    .ret_drop           (link_drop),
    .ret_user           (link_user),
    .ret_bytes          (link_bytes),
    .ret_data           (link_data)
  );

endmodule
