# ==============================================================================
# psptx_lane.toml
# Sign-off configuration of the crypto lane partition
# ==============================================================================

include = "signoff/psptx_lane.limits.toml"
design  = "designs/psptx_lane.json"

[files]
synth = "build/pd/psptx_lane/synth/psptx_lane.v"
def   = "build/pd/psptx_lane/final.def"
gds   = "build/pd/psptx_lane/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psptx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psptx_lane_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings between cclk and pclk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.u_beat_fifo.wr_gray", "u_rx.u_beat_fifo.rd_gray",
          "u_tx.u_egress_fifo.wr_gray", "u_tx.u_egress_fifo.rd_gray",
          "u_rx.desc_push_gray"]
gated_by = ["u_rx.u_reset_handshake.a_hold_rst_n", "u_rx.u_reset_handshake.b_hold_rst_n"]
reason = "Gray-coded FIFO and descriptor pointers, each bit into its own two-stage psptx_sync, bounded to one cclk period so that the bits arrive within one update; the stages' synchronous reset is the handshake's held reset of their own side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx.u_reset_handshake.a_request", "u_rx.u_reset_handshake.a_request_taken",
          "u_rx.u_reset_handshake.b_request", "u_rx.u_reset_handshake.b_request_taken",
          "u_rx.u_reset_handshake.a_hold_rst_n"]
gated_by = ["u_rx.u_reset_handshake.a_hold_rst_n", "u_rx.u_reset_handshake.b_hold_rst_n"]
reason = "single-bit flags of the two-way reset handshake and the held reset that the ready synchronizer samples, each into a two-stage psptx_sync, whose synchronous reset is the held reset of its own side"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["crst_n", "prst_n"]
reason = "asynchronous reset inputs, asserted at the clear pins of the two-stage reset synchronizers and released synchronously"

[[crossing]]
scheme = "qualified"
from   = ["u_rx.gen_entry[*].key", "u_rx.gen_entry[*].drop", "u_rx.gen_entry[*].fields",
          "u_rx.u_beat_fifo.gen_word[*].word", "u_tx.u_egress_fifo.gen_word[*].word"]
reason = "descriptor entries and FIFO words are written before the Gray pointer that covers them moves, and read only once that pointer has passed its synchronizer"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain crosses from the cclk flops to the pclk flops through one lockup latch, which holds the shifted bit for half a cycle so that the two trees' skew cannot take it"

# ------------------------------------------------------------------------------
# Port budgets of the partition
# ------------------------------------------------------------------------------

# The lane's budgets are shares of one pclk cycle across the strip: the hub
# launch and seven lanes of 90 ps ahead of a west input or behind a west
# output (0.78 ns), and one lane for a feedthrough (0.35 ns at each end).

[[timing.port]]
name      = "west_*"
input_ns  = [0.0, 0.78]
output_ns = [0.0, 0.78]

[[timing.port]]
name      = "east_*"
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name     = "lane_id*"
input_ns = [0.0, 0.78]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.71]
output_ns = [0.0, 0.71]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 2
