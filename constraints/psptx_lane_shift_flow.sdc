# ==============================================================================
# psptx_lane_shift_flow.sdc
# Lane constraints of the layout flow in scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# In shift mode the top drives sclk into both clock ports of the lane, but
# through its two spines, which share no buffer after the clock muxes. The
# lane's sign-off takes the two ports as one clock (shift mode file); the
# layout takes each port's sclk as a clock of its own, in phase with the
# other, so that the paths from the pclk tree to the cclk tree carry the
# spread that the top may put between the two pins.
create_clock -name sclk      -period 10000 [get_ports cclk]
create_clock -name sclk_pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 60 [get_clocks {sclk sclk_pclk}]
set_clock_uncertainty -hold  10 [get_clocks {sclk sclk_pclk}]

# The top's budget between the pins in shift mode (PSPTX Specification,
# clock structure): either pin's earliest arrival may lead the other's
# latest by up to 75 ps at SS and 50 ps at FF. Each value below adds the
# clocks' own 10 ps. The scene that the flow reads names its corner; read
# alone, the file takes the largest value.
set pin_spread {shift_ss 85 shift_ff 60}
set spread [dict get $pin_spread shift_ss]
if {[info exists ::port_corner] && [dict exists $pin_spread $::port_corner]} {
    set spread [dict get $pin_spread $::port_corner]
}
# pclk tree to cclk tree: the capturing cclk pin may come late
set_clock_uncertainty -hold $spread -from [get_clocks sclk_pclk] -to [get_clocks sclk]
# cclk tree to pclk tree: the capturing pclk pin may come late
set_clock_uncertainty -hold $spread -from [get_clocks sclk] -to [get_clocks sclk_pclk]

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

# The edge buses and the chains' ends are on the pclk tree and the chains'
# starts on the cclk tree, as in functional mode; the budgets are those of
# the shift mode file.
set edge_clock    sclk_pclk
set scan_in_clock sclk
set scan_clock    sclk_pclk
set scan_arrival  2500
set scan_required 2500

source [file join [file dirname [info script]] psptx_lane_ports.sdc]
