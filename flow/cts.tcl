# ==============================================================================
# cts.tcl
# Clock trees and repair at two corners
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set sdc_file $flow_sdc_file
read_stage_scenes 7_detail_place

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist fixes
# ------------------------------------------------------------------------------

# A net that bears its driver's name is read without parasitics at
# sign-off, so the lockup latches' output nets are renamed.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} { $net rename ${name}_q }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# At the top the lanes' and SRAMs' clock pins leave the nets while the tree
# builder makes the hub's trees, and the planned spines and delays follow
# (spines.tcl).
set cts_options {}
if {[info exists spine_clocks]} {
    source $flow_dir/spines.tcl
    planned_tree_prepare
    # A copy of a clock mux would put a tree ahead of the spine.
    lappend cts_options -no_gate_clones
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -sink_clustering_size $cts_cluster {*}$cts_options
detailed_placement

if {[info exists spine_clocks]} {
    planned_tree_build
}

# The chains, stitched by location before the tree existed, now follow it,
# so that neighbours in a chain share a leaf where they can (scan_order.tcl).
source $flow_dir/scan_order.tcl
scan_order_by_tree $results/scan_order.txt

# The port budgets count from the mean arrival at the registers, which the
# SDC finds only once the tree is built, so it is read again here.
set ::clock_tree_built 1
read_scene_constraints
estimate_parasitics -placement
read_port_budgets

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
flow_hook hold_repair_begin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
flow_hook hold_repair_end
set_dont_use $hold_cells
detailed_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $results/cts_constraints.txt
report_clock_skew -digits 1 > $results/cts_skew.txt
report_clock_latency -digits 1 > $results/cts_latency.txt
foreach {scene sdc corner} [repair_scenes] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 1 > $results/cts_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 > $results/cts_hold_$scene.txt
}
report_worst_slack -max -digits 1 >  $results/cts_slack.txt
report_worst_slack -min -digits 1 >> $results/cts_slack.txt
report_tns -digits 1 >> $results/cts_slack.txt
report_design_area > $results/cts_area.txt

write_stage 8_clock_tree
