# ==============================================================================
# psptx_ports.sdc
# Top port environment, budgets and resets
# ==============================================================================
# The mode files set edge_clock, axil_clock and scan_clock, with the scan
# budgets, before they source this file.

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their delays take 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Port environment
# ------------------------------------------------------------------------------

# Every input, the clocks included, is driven by a BUFx4 of the RVT library,
# as a neighbour block's output buffer would, and every output carries 5 fF
# (a neighbour's input and some 20 um of wire).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 100 [all_outputs]
# Inside, edges are held to 280 ps, under the cells' own limit of 320 ps at
# SS, which the routed repair left some long nets of the first routed top
# just over (63 pins, up to 332 ps).
set_max_transition 280 [current_design]

# ------------------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------------------

# Each budget counts from the mean clock arrival at the registers (the
# reference that at_mean_arrival gives). Read by sign-off, or alone, the
# mean is the hub's, since the lanes are read as views. The layout flow
# also sets strip_leads: for its scene and each clock, how far the mean
# over the whole strip, the lanes' registers included, as flat timing
# takes it, lies after the hub's. A budget then takes the stricter of the
# two references for each check: a later outside clock tightens the setup
# of inputs and the hold of outputs, an earlier one the hold of inputs and
# the setup of outputs.
#
# Timed flat, the hold of an output counts from the clock of a lane register,
# which shares only the path up to the clock mux with the hub register that
# launches the output, so it takes less credit for common clock path than
# against a reference in the hub. Where the flow sets a lead, the hold of
# outputs also takes strip_hold_credit: in run T8, whose flow took the lead
# alone and found every hold met, flat timing read 97 outputs short of hold
# at FF in shift mode, by up to 7.7 ps. At 20 ps, in run T13, each of the 163
# outputs that then took hold cells met hold at sign-off without them. At
# 10 ps, in run T20b, whose hold repair times early edges by the plain
# tables, flat timing read the egress outputs short of hold at FF in shift
# mode by up to 7.3 ps (213.3 ps in all), and at 20 ps, in run T21, by up
# to 1.1 ps, so the credit is 30 ps.
set strip_hold_credit 30

# The lead of the strip's mean for the clock of a reference, and whether
# the flow gave one: {lead known}.
proc strip_lead {timing} {
    set clock [lindex $timing [expr {[lsearch -exact $timing -clock] + 1}]]
    if {[info exists ::strip_leads] && [info exists ::port_corner]
        && [dict exists $::strip_leads $::port_corner $clock]} {
        return [list [dict get $::strip_leads $::port_corner $clock] 1]
    }
    return {0 0}
}

proc edge_inputs {timing max min ports} {
    lassign [strip_lead $timing] lead known
    set_input_delay {*}$timing -max [expr {$max + max($lead, 0)}] $ports
    set_input_delay {*}$timing -min [expr {$min + min($lead, 0)}] $ports
}

proc edge_outputs {timing max min ports} {
    global strip_hold_credit
    lassign [strip_lead $timing] lead known
    set credit [expr {$known ? $strip_hold_credit : 0}]
    set_output_delay {*}$timing -max [expr {$max - min($lead, 0)}] $ports
    set_output_delay {*}$timing -min [expr {$min - max($lead, 0) - $credit}] $ports
}

# ------------------------------------------------------------------------------
# North edge: ingress stream and credit returns
# ------------------------------------------------------------------------------

set outside [at_mean_arrival $edge_clock]

set ingress_inputs  [get_ports ing_* -filter "direction == input"]
set ingress_outputs [get_ports ing_* -filter "direction == output"]
edge_inputs  $outside 500 0 $ingress_inputs
edge_outputs $outside 500 0 $ingress_outputs

# ------------------------------------------------------------------------------
# South edge: egress AXI4-Stream
# ------------------------------------------------------------------------------

set egress_outputs [get_ports eg_* -filter "direction == output"]
edge_inputs  $outside 560 0 [get_ports eg_tready]
edge_outputs $outside 500 0 $egress_outputs

# ------------------------------------------------------------------------------
# West edge: AXI4-Lite
# ------------------------------------------------------------------------------

# The AXI4-Lite master is clocked by aclk_out, so its budgets count from the
# forwarded clock at that port.
set control_outside [at_mean_arrival $axil_clock]

set axil_inputs  [get_ports axil_* -filter "direction == input"]
set axil_outputs [get_ports axil_* -filter "direction == output"]
edge_inputs  $control_outside 1250 0 $axil_inputs
edge_outputs $control_outside 1250 0 $axil_outputs

# ------------------------------------------------------------------------------
# West edge: scan ports
# ------------------------------------------------------------------------------

set scan_outside [at_mean_arrival $scan_clock]

edge_inputs  $scan_outside $scan_arrival  0 [get_ports {scan_in*}]
edge_outputs $scan_outside $scan_required 0 [get_ports {scan_out*}]

# ------------------------------------------------------------------------------
# West edge: resets
# ------------------------------------------------------------------------------

set reset_inputs [get_ports {crst_n prst_n arst_n}]
set reset_ends   [concat [all_registers -async_pins] [get_pins {u_lane*/crst_n u_lane*/prst_n}]]

# crst_n, prst_n and arst_n assert asynchronously at the clear pins of the
# reset synchronizers and of the lanes' synchronizers
# behind their reset pins. Their delay to those pins is bounded to one cclk
# period, which covers the strip from the west edge to lane 7. The bound
# names the clear pins alone, because the test bypass behind each
# synchronizer carries the port only while test_mode is high, and the timer
# cannot see that through the gates that merge the bypass.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs -to $reset_ends
# An asynchronous assertion has no hold requirement.
set_false_path -hold -from $reset_inputs
