rtl/common/psptx_aes_sbox.sv
rtl/common/psptx_afifo.sv
rtl/common/psptx_clock_mux.sv
rtl/common/psptx_icg.sv
rtl/common/psptx_reset_handshake.sv
rtl/common/psptx_reset_sync.sv
rtl/common/psptx_sram_256x128.sv
rtl/common/psptx_sram_256x34.sv
rtl/common/psptx_sync.sv
rtl/lane/psptx_lane.sv
rtl/lane/psptx_lane_aes.sv
rtl/lane/psptx_lane_crypt.sv
rtl/lane/psptx_lane_framer.sv
rtl/lane/psptx_lane_ghash.sv
rtl/lane/psptx_lane_queue.sv
rtl/lane/psptx_lane_rx.sv
rtl/lane/psptx_lane_tag.sv
rtl/lane/psptx_lane_tx.sv
rtl/top/psptx.sv
rtl/top/psptx_clock_div2_sync.sv
rtl/top/psptx_clocks.sv
rtl/top/psptx_cmac.sv
rtl/top/psptx_egress.sv
rtl/top/psptx_ingress.sv
rtl/top/psptx_keycache.sv
rtl/top/psptx_regs.sv
rtl/top/psptx_reset_edge.sv
checks/xcheck_psptx_tb.sv
