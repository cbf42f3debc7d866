# ==============================================================================
# psptx.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/psptx.limits.toml"
design  = "designs/psptx.json"
patience = 3

[files]
synth = "build/pd/psptx/synth/psptx.v"
def   = "build/pd/psptx/final.def"
gds   = "build/pd/psptx/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/psptx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psptx_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "psptx_lane"
lef  = "build/pd/psptx_lane/psptx_lane.lef"
gds  = "build/pd/psptx_lane/final.gds"
lib  = { slow = "build/pd/psptx_lane/psptx_lane_ss.lib", typical = "build/pd/psptx_lane/psptx_lane_tt.lib", fast = "build/pd/psptx_lane/psptx_lane_ff.lib" }

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
