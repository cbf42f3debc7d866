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
checks/xcheck_lane_tb.sv
