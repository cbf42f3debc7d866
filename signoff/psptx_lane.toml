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
