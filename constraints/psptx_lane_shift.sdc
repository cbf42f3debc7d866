# ==============================================================================
# psptx_lane_shift.sdc
# Lane constraints in scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The lane has no clock mux: in shift mode the top drives sclk into both of
# its clock ports, so one clock is defined on the two ports.
create_clock -name sclk -period 10000 [get_ports {cclk pclk}]

set_clock_uncertainty -setup 60 [get_clocks sclk]
set_clock_uncertainty -hold  10 [get_clocks sclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds both test controls high.

# test_mode high: the reset synchronizer outputs follow their ports
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The chains of a lane reach the top's scan ports across the strip: 2000 ps
# of tester budget at the top and up to 500 ps of strip wire.
set edge_clock    sclk
set scan_in_clock sclk
set scan_clock    sclk
set scan_arrival  2500
set scan_required 2500

source [file join [file dirname [info script]] psptx_lane_ports.sdc]
