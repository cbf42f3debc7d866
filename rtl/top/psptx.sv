// ============================================================================
// psptx.sv
// PSP transmit engine top with eight lanes
// ============================================================================

module psptx (
  input  logic         cclk,
  input  logic         pclk,
  input  logic         sclk,
  input  logic         crst_n,
  input  logic         prst_n,
  input  logic         arst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,
  output logic         aclk_out,

  input  logic         ing_valid,
  input  logic [2:0]   ing_lane,
  input  logic         ing_sop,
  input  logic         ing_eop,
  input  logic [4:0]   ing_bytes,
  input  logic [127:0] ing_data,
  input  logic [31:0]  ing_spi,
  input  logic [5:0]   ing_crypt_off,
  input  logic [7:0]   ing_ins_off,
  input  logic [7:0]   ing_next_hdr,
  input  logic         ing_vc_valid,
  input  logic [63:0]  ing_vc,
  output logic [7:0]   ing_credit,
  output logic [7:0]   ing_start_credit,
  output logic [7:0]   ing_ready,

  output logic [127:0] eg_tdata,
  output logic [15:0]  eg_tkeep,
  output logic         eg_tlast,
  output logic         eg_tuser,
  output logic         eg_tvalid,
  input  logic         eg_tready,

  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic cclk_int;
  logic pclk_int;
  logic aclk_int;
  logic p_rst_n;
  logic a_rst_n;
  logic pa_rst_n;
  logic pc_rst_n;
  logic iv_rst_n;

  psptx_clocks u_clocks (
    .cclk      (cclk),
    .pclk      (pclk),
    .sclk      (sclk),
    .crst_n    (crst_n),
    .prst_n    (prst_n),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .cclk_int  (cclk_int),
    .pclk_int  (pclk_int),
    .aclk_int  (aclk_int),
    .aclk_out  (aclk_out),
    .p_rst_n   (p_rst_n),
    .a_rst_n   (a_rst_n),
    .pa_rst_n  (pa_rst_n),
    .pc_rst_n  (pc_rst_n),
    .iv_rst_n  (iv_rst_n)
  );

  // ===========================================================================
  // Register block
  // ===========================================================================

  logic [127:0] active_key0;
  logic [127:0] active_key1;
  logic [127:0] previous_key0;
  logic [127:0] previous_key1;
  logic [8:0]   epoch0;
  logic [8:0]   epoch1;
  logic [1:0]   committed;
  logic [63:0]  iv_stage;
  logic         iv_load_toggle;
  logic [63:0]  iv_live;
  logic         iv_exhausted;
  logic [1:0]   sweep_busy;
  logic         full_sweep_busy;
  logic [15:0]  drop_count;

  psptx_regs u_regs (
    .clk             (aclk_int),
    .rst_n           (a_rst_n),
    .scan_en         (scan_en),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .active_key0     (active_key0),
    .active_key1     (active_key1),
    .previous_key0   (previous_key0),
    .previous_key1   (previous_key1),
    .epoch0          (epoch0),
    .epoch1          (epoch1),
    .committed       (committed),
    .iv_stage        (iv_stage),
    .iv_load_toggle  (iv_load_toggle),
    .iv_live         (iv_live),
    .iv_exhausted    (iv_exhausted),
    .sweep_busy      (sweep_busy),
    .full_sweep_busy (full_sweep_busy),
    .drop_count      (drop_count)
  );

  // ===========================================================================
  // Ingress
  // ===========================================================================

  logic         beat_valid;
  logic [2:0]   beat_lane;
  logic         beat_sop;
  logic         beat_eop;
  logic [4:0]   beat_bytes;
  logic [127:0] beat_data;

  logic         lookup_valid;
  logic [31:0]  lookup_spi;
  logic [2:0]   lookup_lane;
  logic [2:0]   lookup_ticket;
  logic         lookup_drop;

  logic         fields_valid;
  logic [2:0]   fields_lane;
  logic         fields_seq;
  logic [182:0] fields_data;
  logic         fields_pop;

  logic         dispatch_valid;
  logic         dispatch_pop_ok;
  logic [2:0]   dispatch_lane;
  logic [2:0]   dispatch_ticket;
  logic         dispatch_pop;
  logic         drop_mark_valid;
  logic [2:0]   drop_mark_lane;
  logic [2:0]   drop_mark_ticket;
  logic [15:0]  slot_complete;
  logic [23:0]  issue_ticket;
  logic         cleanup_busy;

  psptx_ingress u_ingress (
    .clk              (pclk_int),
    .rst_n            (p_rst_n),
    .iv_rst_n         (iv_rst_n),
    .lane_rst_n       (pc_rst_n),
    .key_rst_n        (pa_rst_n),
    .scan_en          (scan_en),
    .ing_valid        (ing_valid),
    .ing_lane         (ing_lane),
    .ing_sop          (ing_sop),
    .ing_eop          (ing_eop),
    .ing_bytes        (ing_bytes),
    .ing_data         (ing_data),
    .ing_spi          (ing_spi),
    .ing_crypt_off    (ing_crypt_off),
    .ing_ins_off      (ing_ins_off),
    .ing_next_hdr     (ing_next_hdr),
    .ing_vc_valid     (ing_vc_valid),
    .ing_vc           (ing_vc),
    .ing_ready        (ing_ready),
    .beat_valid       (beat_valid),
    .beat_lane        (beat_lane),
    .beat_sop         (beat_sop),
    .beat_eop         (beat_eop),
    .beat_bytes       (beat_bytes),
    .beat_data        (beat_data),
    .iv_stage         (iv_stage),
    .iv_load_toggle   (iv_load_toggle),
    .iv_live          (iv_live),
    .iv_exhausted     (iv_exhausted),
    .lookup_valid     (lookup_valid),
    .lookup_spi       (lookup_spi),
    .lookup_lane      (lookup_lane),
    .lookup_ticket    (lookup_ticket),
    .lookup_drop      (lookup_drop),
    .fields_valid     (fields_valid),
    .fields_lane      (fields_lane),
    .fields_seq       (fields_seq),
    .fields_data      (fields_data),
    .fields_pop       (fields_pop),
    .dispatch_valid   (dispatch_valid),
    .dispatch_pop_ok  (dispatch_pop_ok),
    .dispatch_lane    (dispatch_lane),
    .dispatch_ticket  (dispatch_ticket),
    .dispatch_pop     (dispatch_pop),
    .drop_mark_valid  (drop_mark_valid),
    .drop_mark_lane   (drop_mark_lane),
    .drop_mark_ticket (drop_mark_ticket),
    .slot_complete    (slot_complete),
    .issue_ticket     (issue_ticket),
    .cleanup_busy     (cleanup_busy)
  );

  // ===========================================================================
  // Key cache and derivation
  // ===========================================================================

  logic         cmac_start;
  logic [31:0]  cmac_spi;
  logic [8:0]   cmac_epoch;
  logic         cmac_flagged;
  logic         cmac_done;
  logic [127:0] cmac_key;
  logic         cmac_drop;
  logic         cmac_release;

  logic         desc_valid;
  logic [2:0]   desc_lane;
  logic         desc_key;
  logic         desc_seq;
  logic         desc_drop;
  logic [182:0] desc_data;

  psptx_keycache u_keycache (
    .clk              (pclk_int),
    .rst_n            (p_rst_n),
    .key_rst_n        (pa_rst_n),
    .lane_rst_n       (pc_rst_n),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_spi       (lookup_spi),
    .lookup_lane      (lookup_lane),
    .lookup_ticket    (lookup_ticket),
    .lookup_drop      (lookup_drop),
    .epoch0           (epoch0),
    .epoch1           (epoch1),
    .committed        (committed),
    .fields_valid     (fields_valid),
    .fields_lane      (fields_lane),
    .fields_seq       (fields_seq),
    .fields_data      (fields_data),
    .fields_pop       (fields_pop),
    .cmac_start       (cmac_start),
    .cmac_spi         (cmac_spi),
    .cmac_epoch       (cmac_epoch),
    .cmac_flagged     (cmac_flagged),
    .cmac_done        (cmac_done),
    .cmac_key         (cmac_key),
    .cmac_drop        (cmac_drop),
    .cmac_release     (cmac_release),
    .desc_valid       (desc_valid),
    .desc_lane        (desc_lane),
    .desc_key         (desc_key),
    .desc_seq         (desc_seq),
    .desc_drop        (desc_drop),
    .desc_data        (desc_data),
    .drop_mark_valid  (drop_mark_valid),
    .drop_mark_lane   (drop_mark_lane),
    .drop_mark_ticket (drop_mark_ticket),
    .sweep_busy       (sweep_busy),
    .full_sweep_busy  (full_sweep_busy),
    .drop_count       (drop_count)
  );

  psptx_cmac u_cmac (
    .clk            (pclk_int),
    .rst_n          (p_rst_n),
    .key_rst_n      (pa_rst_n),
    .scan_en        (scan_en),
    .start          (cmac_start),
    .start_spi      (cmac_spi),
    .start_epoch    (cmac_epoch),
    .start_flagged  (cmac_flagged),
    .active_key0    (active_key0),
    .active_key1    (active_key1),
    .previous_key0  (previous_key0),
    .previous_key1  (previous_key1),
    .epoch0         (epoch0),
    .epoch1         (epoch1),
    .committed      (committed),
    .done           (cmac_done),
    .key            (cmac_key),
    .drop           (cmac_drop),
    .release_result (cmac_release)
  );

  // ===========================================================================
  // Lane row
  // ===========================================================================

  // Index L is the west edge of lane L; index 8 is the east edge of lane 7.
  logic [8:0]        chain_beat_valid;
  logic [8:0][2:0]   chain_beat_lane;
  logic [8:0]        chain_beat_sop;
  logic [8:0]        chain_beat_eop;
  logic [8:0][4:0]   chain_beat_bytes;
  logic [8:0][127:0] chain_beat_data;
  logic [8:0]        chain_desc_valid;
  logic [8:0][2:0]   chain_desc_lane;
  logic [8:0]        chain_desc_key;
  logic [8:0]        chain_desc_seq;
  logic [8:0]        chain_desc_drop;
  logic [8:0][182:0] chain_desc_data;
  logic [8:0][7:0]   chain_link_stop;

  // Index L is the west return output of lane L; index 8 stands for the
  // unused east inputs of lane 7.
  logic [8:0][7:0]   chain_ret_valid;
  logic [8:0][7:0]   chain_ret_last;
  logic [8:0][7:0]   chain_ret_drop;
  logic [8:0][7:0]   chain_ret_user;
  logic [8:0][7:0]   chain_ret_credit;
  logic [8:0][7:0]   chain_ret_ready;
  logic [8:0][15:0]  chain_ret_bytes;
  logic [8:0][255:0] chain_ret_data;

  logic [7:0]        link_stop;

  assign chain_beat_valid[0] = beat_valid;
  assign chain_beat_lane[0]  = beat_lane;
  assign chain_beat_sop[0]   = beat_sop;
  assign chain_beat_eop[0]   = beat_eop;
  assign chain_beat_bytes[0] = beat_bytes;
  assign chain_beat_data[0]  = beat_data;
  assign chain_desc_valid[0] = desc_valid;
  assign chain_desc_lane[0]  = desc_lane;
  assign chain_desc_key[0]   = desc_key;
  assign chain_desc_seq[0]   = desc_seq;
  assign chain_desc_drop[0]  = desc_drop;
  assign chain_desc_data[0]  = desc_data;
  assign chain_link_stop[0]  = link_stop;

  assign chain_ret_valid[8]  = '0;
  assign chain_ret_last[8]   = '0;
  assign chain_ret_drop[8]   = '0;
  assign chain_ret_user[8]   = '0;
  assign chain_ret_credit[8] = '0;
  assign chain_ret_ready[8]  = '0;
  assign chain_ret_bytes[8]  = '0;
  assign chain_ret_data[8]   = '0;

  psptx_lane u_lane0 (
    .cclk             (cclk_int),
    .pclk             (pclk_int),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (),
    .lane_id          (3'd0),
    .west_beat_valid  (chain_beat_valid[0]),
    .west_beat_lane   (chain_beat_lane[0]),
    .west_beat_sop    (chain_beat_sop[0]),
    .west_beat_eop    (chain_beat_eop[0]),
    .west_beat_bytes  (chain_beat_bytes[0]),
    .west_beat_data   (chain_beat_data[0]),
    .east_beat_valid  (chain_beat_valid[1]),
    .east_beat_lane   (chain_beat_lane[1]),
    .east_beat_sop    (chain_beat_sop[1]),
    .east_beat_eop    (chain_beat_eop[1]),
    .east_beat_bytes  (chain_beat_bytes[1]),
    .east_beat_data   (chain_beat_data[1]),
    .west_desc_valid  (chain_desc_valid[0]),
    .west_desc_lane   (chain_desc_lane[0]),
    .west_desc_key    (chain_desc_key[0]),
    .west_desc_seq    (chain_desc_seq[0]),
    .west_desc_drop   (chain_desc_drop[0]),
    .west_desc_data   (chain_desc_data[0]),
    .east_desc_valid  (chain_desc_valid[1]),
    .east_desc_lane   (chain_desc_lane[1]),
    .east_desc_key    (chain_desc_key[1]),
    .east_desc_seq    (chain_desc_seq[1]),
    .east_desc_drop   (chain_desc_drop[1]),
    .east_desc_data   (chain_desc_data[1]),
    .west_link_stop   (chain_link_stop[0]),
    .east_link_stop   (chain_link_stop[1]),
    .east_ret_valid   (chain_ret_valid[1][6:0]),
    .east_ret_last    (chain_ret_last[1][6:0]),
    .east_ret_drop    (chain_ret_drop[1][6:0]),
    .east_ret_user    (chain_ret_user[1][6:0]),
    .east_ret_credit  (chain_ret_credit[1][6:0]),
    .east_ret_ready   (chain_ret_ready[1][6:0]),
    .east_ret_bytes   (chain_ret_bytes[1][13:0]),
    .east_ret_data    (chain_ret_data[1][223:0]),
    .west_ret_valid   (chain_ret_valid[0]),
    .west_ret_last    (chain_ret_last[0]),
    .west_ret_drop    (chain_ret_drop[0]),
    .west_ret_user    (chain_ret_user[0]),
    .west_ret_credit  (chain_ret_credit[0]),
    .west_ret_ready   (chain_ret_ready[0]),
    .west_ret_bytes   (chain_ret_bytes[0]),
    .west_ret_data    (chain_ret_data[0])
  );

  psptx_lane u_lane1 (
    .cclk             (cclk_int),
    .pclk             (pclk_int),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (),
    .lane_id          (3'd1),
    .west_beat_valid  (chain_beat_valid[1]),
    .west_beat_lane   (chain_beat_lane[1]),
    .west_beat_sop    (chain_beat_sop[1]),
    .west_beat_eop    (chain_beat_eop[1]),
    .west_beat_bytes  (chain_beat_bytes[1]),
    .west_beat_data   (chain_beat_data[1]),
    .east_beat_valid  (chain_beat_valid[2]),
    .east_beat_lane   (chain_beat_lane[2]),
    .east_beat_sop    (chain_beat_sop[2]),
    .east_beat_eop    (chain_beat_eop[2]),
    .east_beat_bytes  (chain_beat_bytes[2]),
    .east_beat_data   (chain_beat_data[2]),
    .west_desc_valid  (chain_desc_valid[1]),
    .west_desc_lane   (chain_desc_lane[1]),
    .west_desc_key    (chain_desc_key[1]),
    .west_desc_seq    (chain_desc_seq[1]),
    .west_desc_drop   (chain_desc_drop[1]),
    .west_desc_data   (chain_desc_data[1]),
    .east_desc_valid  (chain_desc_valid[2]),
    .east_desc_lane   (chain_desc_lane[2]),
    .east_desc_key    (chain_desc_key[2]),
    .east_desc_seq    (chain_desc_seq[2]),
    .east_desc_drop   (chain_desc_drop[2]),
    .east_desc_data   (chain_desc_data[2]),
    .west_link_stop   (chain_link_stop[1]),
    .east_link_stop   (chain_link_stop[2]),
    .east_ret_valid   (chain_ret_valid[2][6:0]),
    .east_ret_last    (chain_ret_last[2][6:0]),
    .east_ret_drop    (chain_ret_drop[2][6:0]),
    .east_ret_user    (chain_ret_user[2][6:0]),
    .east_ret_credit  (chain_ret_credit[2][6:0]),
    .east_ret_ready   (chain_ret_ready[2][6:0]),
    .east_ret_bytes   (chain_ret_bytes[2][13:0]),
    .east_ret_data    (chain_ret_data[2][223:0]),
    .west_ret_valid   (chain_ret_valid[1]),
    .west_ret_last    (chain_ret_last[1]),
    .west_ret_drop    (chain_ret_drop[1]),
    .west_ret_user    (chain_ret_user[1]),
    .west_ret_credit  (chain_ret_credit[1]),
    .west_ret_ready   (chain_ret_ready[1]),
    .west_ret_bytes   (chain_ret_bytes[1]),
    .west_ret_data    (chain_ret_data[1])
  );

  psptx_lane u_lane2 (
    .cclk             (cclk_int),
    .pclk             (pclk_int),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (),
    .lane_id          (3'd2),
    .west_beat_valid  (chain_beat_valid[2]),
    .west_beat_lane   (chain_beat_lane[2]),
    .west_beat_sop    (chain_beat_sop[2]),
    .west_beat_eop    (chain_beat_eop[2]),
    .west_beat_bytes  (chain_beat_bytes[2]),
    .west_beat_data   (chain_beat_data[2]),
    .east_beat_valid  (chain_beat_valid[3]),
    .east_beat_lane   (chain_beat_lane[3]),
    .east_beat_sop    (chain_beat_sop[3]),
    .east_beat_eop    (chain_beat_eop[3]),
    .east_beat_bytes  (chain_beat_bytes[3]),
    .east_beat_data   (chain_beat_data[3]),
    .west_desc_valid  (chain_desc_valid[2]),
    .west_desc_lane   (chain_desc_lane[2]),
    .west_desc_key    (chain_desc_key[2]),
    .west_desc_seq    (chain_desc_seq[2]),
    .west_desc_drop   (chain_desc_drop[2]),
    .west_desc_data   (chain_desc_data[2]),
    .east_desc_valid  (chain_desc_valid[3]),
    .east_desc_lane   (chain_desc_lane[3]),
    .east_desc_key    (chain_desc_key[3]),
    .east_desc_seq    (chain_desc_seq[3]),
    .east_desc_drop   (chain_desc_drop[3]),
    .east_desc_data   (chain_desc_data[3]),
    .west_link_stop   (chain_link_stop[2]),
    .east_link_stop   (chain_link_stop[3]),
    .east_ret_valid   (chain_ret_valid[3][6:0]),
    .east_ret_last    (chain_ret_last[3][6:0]),
    .east_ret_drop    (chain_ret_drop[3][6:0]),
    .east_ret_user    (chain_ret_user[3][6:0]),
    .east_ret_credit  (chain_ret_credit[3][6:0]),
    .east_ret_ready   (chain_ret_ready[3][6:0]),
    .east_ret_bytes   (chain_ret_bytes[3][13:0]),
    .east_ret_data    (chain_ret_data[3][223:0]),
    .west_ret_valid   (chain_ret_valid[2]),
    .west_ret_last    (chain_ret_last[2]),
    .west_ret_drop    (chain_ret_drop[2]),
    .west_ret_user    (chain_ret_user[2]),
    .west_ret_credit  (chain_ret_credit[2]),
    .west_ret_ready   (chain_ret_ready[2]),
    .west_ret_bytes   (chain_ret_bytes[2]),
    .west_ret_data    (chain_ret_data[2])
  );

  psptx_lane u_lane3 (
    .cclk             (cclk_int),
    .pclk             (pclk_int),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (),
    .lane_id          (3'd3),
    .west_beat_valid  (chain_beat_valid[3]),
    .west_beat_lane   (chain_beat_lane[3]),
    .west_beat_sop    (chain_beat_sop[3]),
    .west_beat_eop    (chain_beat_eop[3]),
    .west_beat_bytes  (chain_beat_bytes[3]),
    .west_beat_data   (chain_beat_data[3]),
    .east_beat_valid  (chain_beat_valid[4]),
    .east_beat_lane   (chain_beat_lane[4]),
    .east_beat_sop    (chain_beat_sop[4]),
    .east_beat_eop    (chain_beat_eop[4]),
    .east_beat_bytes  (chain_beat_bytes[4]),
    .east_beat_data   (chain_beat_data[4]),
    .west_desc_valid  (chain_desc_valid[3]),
    .west_desc_lane   (chain_desc_lane[3]),
    .west_desc_key    (chain_desc_key[3]),
    .west_desc_seq    (chain_desc_seq[3]),
    .west_desc_drop   (chain_desc_drop[3]),
    .west_desc_data   (chain_desc_data[3]),
    .east_desc_valid  (chain_desc_valid[4]),
    .east_desc_lane   (chain_desc_lane[4]),
    .east_desc_key    (chain_desc_key[4]),
    .east_desc_seq    (chain_desc_seq[4]),
    .east_desc_drop   (chain_desc_drop[4]),
    .east_desc_data   (chain_desc_data[4]),
    .west_link_stop   (chain_link_stop[3]),
    .east_link_stop   (chain_link_stop[4]),
    .east_ret_valid   (chain_ret_valid[4][6:0]),
    .east_ret_last    (chain_ret_last[4][6:0]),
    .east_ret_drop    (chain_ret_drop[4][6:0]),
    .east_ret_user    (chain_ret_user[4][6:0]),
    .east_ret_credit  (chain_ret_credit[4][6:0]),
    .east_ret_ready   (chain_ret_ready[4][6:0]),
    .east_ret_bytes   (chain_ret_bytes[4][13:0]),
    .east_ret_data    (chain_ret_data[4][223:0]),
    .west_ret_valid   (chain_ret_valid[3]),
    .west_ret_last    (chain_ret_last[3]),
    .west_ret_drop    (chain_ret_drop[3]),
    .west_ret_user    (chain_ret_user[3]),
    .west_ret_credit  (chain_ret_credit[3]),
    .west_ret_ready   (chain_ret_ready[3]),
    .west_ret_bytes   (chain_ret_bytes[3]),
    .west_ret_data    (chain_ret_data[3])
  );

  psptx_lane u_lane4 (
    .cclk             (cclk_int),
    .pclk             (pclk_int),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (),
    .lane_id          (3'd4),
    .west_beat_valid  (chain_beat_valid[4]),
    .west_beat_lane   (chain_beat_lane[4]),
    .west_beat_sop    (chain_beat_sop[4]),
    .west_beat_eop    (chain_beat_eop[4]),
    .west_beat_bytes  (chain_beat_bytes[4]),
    .west_beat_data   (chain_beat_data[4]),
    .east_beat_valid  (chain_beat_valid[5]),
    .east_beat_lane   (chain_beat_lane[5]),
    .east_beat_sop    (chain_beat_sop[5]),
    .east_beat_eop    (chain_beat_eop[5]),
    .east_beat_bytes  (chain_beat_bytes[5]),
    .east_beat_data   (chain_beat_data[5]),
    .west_desc_valid  (chain_desc_valid[4]),
    .west_desc_lane   (chain_desc_lane[4]),
    .west_desc_key    (chain_desc_key[4]),
    .west_desc_seq    (chain_desc_seq[4]),
    .west_desc_drop   (chain_desc_drop[4]),
    .west_desc_data   (chain_desc_data[4]),
    .east_desc_valid  (chain_desc_valid[5]),
    .east_desc_lane   (chain_desc_lane[5]),
    .east_desc_key    (chain_desc_key[5]),
    .east_desc_seq    (chain_desc_seq[5]),
    .east_desc_drop   (chain_desc_drop[5]),
    .east_desc_data   (chain_desc_data[5]),
    .west_link_stop   (chain_link_stop[4]),
    .east_link_stop   (chain_link_stop[5]),
    .east_ret_valid   (chain_ret_valid[5][6:0]),
    .east_ret_last    (chain_ret_last[5][6:0]),
    .east_ret_drop    (chain_ret_drop[5][6:0]),
    .east_ret_user    (chain_ret_user[5][6:0]),
    .east_ret_credit  (chain_ret_credit[5][6:0]),
    .east_ret_ready   (chain_ret_ready[5][6:0]),
    .east_ret_bytes   (chain_ret_bytes[5][13:0]),
    .east_ret_data    (chain_ret_data[5][223:0]),
    .west_ret_valid   (chain_ret_valid[4]),
    .west_ret_last    (chain_ret_last[4]),
    .west_ret_drop    (chain_ret_drop[4]),
    .west_ret_user    (chain_ret_user[4]),
    .west_ret_credit  (chain_ret_credit[4]),
    .west_ret_ready   (chain_ret_ready[4]),
    .west_ret_bytes   (chain_ret_bytes[4]),
    .west_ret_data    (chain_ret_data[4])
  );

  psptx_lane u_lane5 (
    .cclk             (cclk_int),
    .pclk             (pclk_int),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (),
    .lane_id          (3'd5),
    .west_beat_valid  (chain_beat_valid[5]),
    .west_beat_lane   (chain_beat_lane[5]),
    .west_beat_sop    (chain_beat_sop[5]),
    .west_beat_eop    (chain_beat_eop[5]),
    .west_beat_bytes  (chain_beat_bytes[5]),
    .west_beat_data   (chain_beat_data[5]),
    .east_beat_valid  (chain_beat_valid[6]),
    .east_beat_lane   (chain_beat_lane[6]),
    .east_beat_sop    (chain_beat_sop[6]),
    .east_beat_eop    (chain_beat_eop[6]),
    .east_beat_bytes  (chain_beat_bytes[6]),
    .east_beat_data   (chain_beat_data[6]),
    .west_desc_valid  (chain_desc_valid[5]),
    .west_desc_lane   (chain_desc_lane[5]),
    .west_desc_key    (chain_desc_key[5]),
    .west_desc_seq    (chain_desc_seq[5]),
    .west_desc_drop   (chain_desc_drop[5]),
    .west_desc_data   (chain_desc_data[5]),
    .east_desc_valid  (chain_desc_valid[6]),
    .east_desc_lane   (chain_desc_lane[6]),
    .east_desc_key    (chain_desc_key[6]),
    .east_desc_seq    (chain_desc_seq[6]),
    .east_desc_drop   (chain_desc_drop[6]),
    .east_desc_data   (chain_desc_data[6]),
    .west_link_stop   (chain_link_stop[5]),
    .east_link_stop   (chain_link_stop[6]),
    .east_ret_valid   (chain_ret_valid[6][6:0]),
    .east_ret_last    (chain_ret_last[6][6:0]),
    .east_ret_drop    (chain_ret_drop[6][6:0]),
    .east_ret_user    (chain_ret_user[6][6:0]),
    .east_ret_credit  (chain_ret_credit[6][6:0]),
    .east_ret_ready   (chain_ret_ready[6][6:0]),
    .east_ret_bytes   (chain_ret_bytes[6][13:0]),
    .east_ret_data    (chain_ret_data[6][223:0]),
    .west_ret_valid   (chain_ret_valid[5]),
    .west_ret_last    (chain_ret_last[5]),
    .west_ret_drop    (chain_ret_drop[5]),
    .west_ret_user    (chain_ret_user[5]),
    .west_ret_credit  (chain_ret_credit[5]),
    .west_ret_ready   (chain_ret_ready[5]),
    .west_ret_bytes   (chain_ret_bytes[5]),
    .west_ret_data    (chain_ret_data[5])
  );

  psptx_lane u_lane6 (
    .cclk             (cclk_int),
    .pclk             (pclk_int),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (),
    .lane_id          (3'd6),
    .west_beat_valid  (chain_beat_valid[6]),
    .west_beat_lane   (chain_beat_lane[6]),
    .west_beat_sop    (chain_beat_sop[6]),
    .west_beat_eop    (chain_beat_eop[6]),
    .west_beat_bytes  (chain_beat_bytes[6]),
    .west_beat_data   (chain_beat_data[6]),
    .east_beat_valid  (chain_beat_valid[7]),
    .east_beat_lane   (chain_beat_lane[7]),
    .east_beat_sop    (chain_beat_sop[7]),
    .east_beat_eop    (chain_beat_eop[7]),
    .east_beat_bytes  (chain_beat_bytes[7]),
    .east_beat_data   (chain_beat_data[7]),
    .west_desc_valid  (chain_desc_valid[6]),
    .west_desc_lane   (chain_desc_lane[6]),
    .west_desc_key    (chain_desc_key[6]),
    .west_desc_seq    (chain_desc_seq[6]),
    .west_desc_drop   (chain_desc_drop[6]),
    .west_desc_data   (chain_desc_data[6]),
    .east_desc_valid  (chain_desc_valid[7]),
    .east_desc_lane   (chain_desc_lane[7]),
    .east_desc_key    (chain_desc_key[7]),
    .east_desc_seq    (chain_desc_seq[7]),
    .east_desc_drop   (chain_desc_drop[7]),
    .east_desc_data   (chain_desc_data[7]),
    .west_link_stop   (chain_link_stop[6]),
    .east_link_stop   (chain_link_stop[7]),
    .east_ret_valid   (chain_ret_valid[7][6:0]),
    .east_ret_last    (chain_ret_last[7][6:0]),
    .east_ret_drop    (chain_ret_drop[7][6:0]),
    .east_ret_user    (chain_ret_user[7][6:0]),
    .east_ret_credit  (chain_ret_credit[7][6:0]),
    .east_ret_ready   (chain_ret_ready[7][6:0]),
    .east_ret_bytes   (chain_ret_bytes[7][13:0]),
    .east_ret_data    (chain_ret_data[7][223:0]),
    .west_ret_valid   (chain_ret_valid[6]),
    .west_ret_last    (chain_ret_last[6]),
    .west_ret_drop    (chain_ret_drop[6]),
    .west_ret_user    (chain_ret_user[6]),
    .west_ret_credit  (chain_ret_credit[6]),
    .west_ret_ready   (chain_ret_ready[6]),
    .west_ret_bytes   (chain_ret_bytes[6]),
    .west_ret_data    (chain_ret_data[6])
  );

  psptx_lane u_lane7 (
    .cclk             (cclk_int),
    .pclk             (pclk_int),
    .crst_n           (crst_n),
    .prst_n           (prst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[17:16]),
    .scan_out         (),
    .lane_id          (3'd7),
    .west_beat_valid  (chain_beat_valid[7]),
    .west_beat_lane   (chain_beat_lane[7]),
    .west_beat_sop    (chain_beat_sop[7]),
    .west_beat_eop    (chain_beat_eop[7]),
    .west_beat_bytes  (chain_beat_bytes[7]),
    .west_beat_data   (chain_beat_data[7]),
    .east_beat_valid  (chain_beat_valid[8]),
    .east_beat_lane   (chain_beat_lane[8]),
    .east_beat_sop    (chain_beat_sop[8]),
    .east_beat_eop    (chain_beat_eop[8]),
    .east_beat_bytes  (chain_beat_bytes[8]),
    .east_beat_data   (chain_beat_data[8]),
    .west_desc_valid  (chain_desc_valid[7]),
    .west_desc_lane   (chain_desc_lane[7]),
    .west_desc_key    (chain_desc_key[7]),
    .west_desc_seq    (chain_desc_seq[7]),
    .west_desc_drop   (chain_desc_drop[7]),
    .west_desc_data   (chain_desc_data[7]),
    .east_desc_valid  (chain_desc_valid[8]),
    .east_desc_lane   (chain_desc_lane[8]),
    .east_desc_key    (chain_desc_key[8]),
    .east_desc_seq    (chain_desc_seq[8]),
    .east_desc_drop   (chain_desc_drop[8]),
    .east_desc_data   (chain_desc_data[8]),
    .west_link_stop   (chain_link_stop[7]),
    .east_link_stop   (chain_link_stop[8]),
    .east_ret_valid   (chain_ret_valid[8][6:0]),
    .east_ret_last    (chain_ret_last[8][6:0]),
    .east_ret_drop    (chain_ret_drop[8][6:0]),
    .east_ret_user    (chain_ret_user[8][6:0]),
    .east_ret_credit  (chain_ret_credit[8][6:0]),
    .east_ret_ready   (chain_ret_ready[8][6:0]),
    .east_ret_bytes   (chain_ret_bytes[8][13:0]),
    .east_ret_data    (chain_ret_data[8][223:0]),
    .west_ret_valid   (chain_ret_valid[7]),
    .west_ret_last    (chain_ret_last[7]),
    .west_ret_drop    (chain_ret_drop[7]),
    .west_ret_user    (chain_ret_user[7]),
    .west_ret_credit  (chain_ret_credit[7]),
    .west_ret_ready   (chain_ret_ready[7]),
    .west_ret_bytes   (chain_ret_bytes[7]),
    .west_ret_data    (chain_ret_data[7])
  );

  // ===========================================================================
  // Egress
  // ===========================================================================

  psptx_egress u_egress (
    .clk              (pclk_int),
    .rst_n            (p_rst_n),
    .lane_rst_n       (pc_rst_n),
    .scan_en          (scan_en),
    .ret_valid        (chain_ret_valid[0]),
    .ret_last         (chain_ret_last[0]),
    .ret_drop         (chain_ret_drop[0]),
    .ret_user         (chain_ret_user[0]),
    .ret_credit       (chain_ret_credit[0]),
    .ret_ready        (chain_ret_ready[0]),
    .ret_bytes        (chain_ret_bytes[0]),
    .ret_data         (chain_ret_data[0]),
    .link_stop        (link_stop),
    .dispatch_valid   (dispatch_valid),
    .dispatch_pop_ok  (dispatch_pop_ok),
    .dispatch_lane    (dispatch_lane),
    .dispatch_ticket  (dispatch_ticket),
    .dispatch_pop     (dispatch_pop),
    .slot_complete    (slot_complete),
    .issue_ticket     (issue_ticket),
    .top_ready        (~cleanup_busy),
    .ing_ready        (ing_ready),
    .ing_credit       (ing_credit),
    .ing_start_credit (ing_start_credit),
    .eg_tdata         (eg_tdata),
    .eg_tkeep         (eg_tkeep),
    .eg_tlast         (eg_tlast),
    .eg_tuser         (eg_tuser),
    .eg_tvalid        (eg_tvalid),
    .eg_tready        (eg_tready)
  );

endmodule
