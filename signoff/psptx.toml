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

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the registers are 32-bit words at word-aligned byte addresses, and address bits [1:0] are ignored (PSPTX Interface Specification, register map)"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each chain crosses from the aclk flops to the pclk flops through one lockup latch, which holds the shifted bit for half a cycle so that the two trees' skew cannot take it"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# The reset inputs enter the clear pins of the two-stage reset synchronizers
# (psptx_reset_sync) in psptx_clocks and the lanes' reset pins. For prst_n
# and arst_n each synchronizer is followed by two plain flops of its clock,
# and only the second drives logic, so the top's logic is reset at a clock
# edge. The pclk copy of crst_n feeds one register (pc_rst_n). The command
# does not look inside the hardened lanes, whose own run checks their
# synchronizers under the reset scheme, so their pins are listed as "other".
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["crst_n", "prst_n"]
to     = ["u_lane*.crst_n", "u_lane*.prst_n"]
reason = "raw reset inputs into the lanes' reset pins, where each lane's own two-stage reset synchronizers take them; the lane's own sign-off run checks those under the reset scheme, and the command does not look inside the hardened lane at this level"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["crst_n"]
reason = "asynchronous lane reset input, asserted at the clear pins of its two-stage pclk synchronizer in psptx_clocks and released synchronously; the synchronizer feeds only the pc_rst_n register"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["prst_n", "arst_n"]
reason = "asynchronous reset inputs, asserted at the clear pins of the two-stage reset synchronizers in psptx_clocks and released synchronously; each synchronizer feeds only the first of two plain flops of its clock, and the logic takes the reset from the second, at a clock edge (PSPTX Specification, section 3.1)"

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in*"]
reason = "the scan inputs hold still in functional mode, where scan_en is low and no flop takes them; the SDC bounds them to two cclk periods toward the lanes, and shift mode times them at the sclk period"

# ------------------------------------------------------------------------------
# Forwarded clock and port environment
# ------------------------------------------------------------------------------

# aclk_out is aclk forwarded to the west edge, so it carries aclk's period
# and uncertainty.
[[timing.clock]]
name           = "aclk_out"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.060]

# In shift mode the functional ports keep the budgets of func mode, and the
# scan ports get a fifth of the sclk period.
[[timing.port]]
name      = "ing_*"
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = "eg_tready"
modes    = ["shift"]
input_ns = [0.0, 0.56]

[[timing.port]]
name      = "eg_*"
modes     = ["shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "axil_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift mode aclk_out forwards sclk.
[[timing.clock]]
name           = "aclk_out"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.060]

# In func mode the scan ports are held quiet; they get 100 ps outside, as
# the SDC writes.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Every port is driven by a BUFx4 and loaded with 5 fF of the neighbour's
# input and wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5
