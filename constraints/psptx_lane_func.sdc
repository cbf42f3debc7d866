# ==============================================================================
# psptx_lane_func.sdc
# Lane constraints in functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name cclk -period 1000 [get_ports cclk]
create_clock -name pclk -period 1250 [get_ports pclk]

set_clock_uncertainty -setup 30 [get_clocks {cclk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {cclk pclk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds both test controls low.

# test_mode low: the reset synchronizers drive their own outputs
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes D and every clock gate its enable
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Crossings between cclk and pclk
# ------------------------------------------------------------------------------

# cclk and pclk are asynchronous. Every path between them ends at a psptx_sync
# first stage (Gray pointers, handshake flags) or at FIFO words that those
# synchronizers qualify. The delay is bounded to one cclk period, whatever the
# tree latencies, so that a Gray pointer's bits arrive within one update of
# each other. A crossing has no hold relation, so hold is not checked.

# cclk to pclk, bounded to one cclk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks pclk]
# pclk to cclk, bounded to one cclk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks cclk]
# cclk to pclk, no hold relation
set_false_path -hold -from [get_clocks cclk] -to [get_clocks pclk]
# pclk to cclk, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks cclk]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# In functional mode the scan ports are given the strip budget of the lane's
# edge, because the last flop of a chain drives scan_out. Both chains start
# on cclk flops and end on pclk flops, so scan_in counts from cclk and
# scan_out from pclk, as the top's crossing from pclk to cclk assumes.
set edge_clock    pclk
set scan_in_clock cclk
set scan_clock    pclk
set scan_arrival  780
set scan_required 780

source [file join [file dirname [info script]] psptx_lane_ports.sdc]
