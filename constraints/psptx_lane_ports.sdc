# ==============================================================================
# psptx_lane_ports.sdc
# Lane port environment, strip budgets and resets
# ==============================================================================
# The mode files set edge_clock, scan_in_clock, scan_clock, scan_arrival and
# scan_required before they source this file.

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

# Every input, the clocks included, is driven by a BUFx4 of the RVT library,
# which stands for the feedthrough buffer of the neighbour lane or of the hub.
# Every output carries 2 fF: a neighbour's buffer input and the 4 um channel.
# The timing views leave the driver out (timing_view set), because the top
# counts its own driver into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

# The lane's outputs drive the next lane's feedthrough buffers and the hub's
# receivers across a channel, so their edges are held to 100 ps.
set_max_transition 100 [all_outputs]

# ------------------------------------------------------------------------------
# Strip budgets
# ------------------------------------------------------------------------------

# The beat bus, the descriptor bus and link_stop leave the hub's pclk
# registers, enter lane 0 at its west edge and pass every lane as buffered
# feedthroughs, so lane 7 captures them after seven lanes. The return bundle
# runs the other way: lane 7 launches its link word, which crosses lanes 6
# to 0 before the hub captures it. Both paths close in one pclk cycle.
#
#   pclk period                       1250 ps
#   setup uncertainty                   30 ps
#   hub register to lane 0 west pin    150 ps
#   lane 0 west pin to hub register    150 ps   (with its setup)
#   one lane and its channel            90 ps   (feedthrough budget)
#
# A west input arrives after the hub launch and seven lanes,
# 150 + 7 x 90 = 780 ps, which leaves 1250 - 30 - 780 = 440 ps for the
# capture inside the lane. A west_ret output still has seven lanes and the
# hub ahead of it, 7 x 90 + 150 = 780 ps, which leaves 440 ps from the
# lane's own link register. A feedthrough gets exactly one lane: the east
# outputs take 1250 - 30 - 780 - 90 = 350 ps of output delay and the
# east_ret inputs 350 ps of input delay, so that input delay, the 90 ps
# inside the lane and output delay add up to the cycle less uncertainty.

set strip_period       1250
set strip_uncertainty  30
set hub_launch         150
set hub_capture        150
set lane_feedthrough   90
set lane_hops          7

set west_arrival  [expr {$hub_launch + $lane_hops * $lane_feedthrough}]
set west_required [expr {$lane_hops * $lane_feedthrough + $hub_capture}]
set east_required [expr {$strip_period - $strip_uncertainty - $west_arrival - $lane_feedthrough}]
set east_arrival  [expr {$strip_period - $strip_uncertainty - $west_required - $lane_feedthrough}]

# Each delay counts from the mean arrival of its clock at the lane's
# registers, which is added as a number. A reference register would bring
# its own clock path, with the 5% derates, into both ends of a port path, so
# that a feedthrough lost some 35 ps at SS to a tree that its two ends share.
# The layout times all its modes and corners in one session, with one timing
# mode for each pair, and names that pair's scene in port_corner.
proc edge_mean {clock} {
    if {[info exists ::port_corner]} { return [mean_clock_arrival $clock $::port_corner] }
    return [mean_clock_arrival $clock]
}

proc budget_inputs {clock budget ports} {
    set mean [edge_mean $clock]
    set_input_delay -clock $clock -max [expr {$budget + $mean}] $ports
    set_input_delay -clock $clock -min $mean $ports
}

proc budget_outputs {clock budget ports} {
    set mean [edge_mean $clock]
    set_output_delay -clock $clock -max [expr {$budget - $mean}] $ports
    set_output_delay -clock $clock -min [expr {-$mean}] $ports
}

# Ingress beat bus, descriptor bus and link_stop
budget_inputs  $edge_clock $west_arrival  [get_ports {west_beat_* west_desc_* west_link_stop*}]
budget_outputs $edge_clock $east_required [get_ports {east_beat_* east_desc_* east_link_stop*}]

# Return bundle
budget_inputs  $edge_clock $east_arrival  [get_ports {east_ret_*}]
budget_outputs $edge_clock $west_required [get_ports {west_ret_*}]

# Lane number straps
# The top ties lane_id, so it is given the west budget like the buses that
# it is compared with.
budget_inputs  $edge_clock $west_arrival  [get_ports {lane_id*}]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

budget_inputs  $scan_in_clock $scan_arrival  [get_ports {scan_in*}]
budget_outputs $scan_clock    $scan_required [get_ports {scan_out*}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {crst_n prst_n}]
set reset_ends   [all_registers -async_pins]

# crst_n and prst_n assert asynchronously at the clear pins of the reset
# synchronizers. Their delay to those pins is bounded to one cclk period so
# that every synchronizer sees an assertion within a cycle. The bound names
# the clear pins alone, because the test bypass behind each synchronizer
# carries the port only while test_mode is high, and the timer cannot see
# that through the gates that merge the bypass.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs -to $reset_ends
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from $reset_inputs
