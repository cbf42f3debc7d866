# ==============================================================================
# psptx_lane_flow.sdc
# Lane constraints of the layout flow, test controls free
# ==============================================================================

source [file join [file dirname [info script]] psptx_lane_func.sdc]

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# The layout repairs capture and shift paths together, so scan_en and
# test_mode are left free here. Sign-off holds them in each mode by case
# analysis, and the SI paths between neighbour flops then get hold repair
# on the functional trees, which shift mode shares.
unset_case_analysis [get_ports {scan_en test_mode}]

# Free, the two controls are timed as slow inputs of the edge clock, so that
# the scan_en tree and the reset bypass meet setup and hold at every
# register that they reach.
set test_inputs [get_ports {scan_en test_mode}]
budget_inputs pclk 250 $test_inputs

# scan_en and test_mode settle several cycles before the clocks that use
# them. Their paths, which the cclk flops see as crossings, get four cclk
# periods in place of the crossing bound.
set_max_delay 4000 -from $test_inputs
