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
# builder makes the hub's trees (see spines.tcl).
set cts_options {}
if {[info exists spine_clocks]} {
    source $flow_dir/spines.tcl
    set ::spine_instances {}
    set lane_iterms {}
    set roots {}
    foreach clock $spine_clocks {
        set iterms [clock_iterms $spine_master $clock]
        dict set lane_iterms $clock $iterms
        dict set roots $clock [iterm_net_name [lindex $iterms 0]]
    }
    set lanes_detached [detach_iterms [concat {*}[dict values $lane_iterms]]]
    set srams_detached [detach_iterms [clock_iterms $sram_masters $sram_clock_pin]]
    place_clock_roots $clock_root_cells $clock_root_port
    detailed_placement
    # A copy of a clock mux would put a tree ahead of the spine.
    lappend cts_options -no_gate_clones
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -max_skew $cts_max_skew -max_slew $cts_max_slew -sink_clustering_size $cts_cluster {*}$cts_options
detailed_placement

if {[info exists spine_clocks]} {
    set block [ord::get_db_block]
    set scene [lindex [repair_scenes] 0]

    # The clock muxes take their clocks straight from the ports.
    foreach {pin port} $clock_mux_inputs { feed_from_port $pin $port }

    # Spines: the lane pins go back on their root nets, and each clock's
    # spine runs along its own line of the north band.
    foreach {iterm net} $lanes_detached { $iterm connect [$block findNet $net] }
    set band_low 0
    foreach iterm [concat {*}[dict values $lane_iterms]] {
        set band_low [expr {max($band_low, [[[$iterm getInst] getBBox] yMax])}]
    }
    set band_high [[$block getCoreArea] yMax]
    set trunks {}
    foreach clock $spine_clocks {
        set root [$block findNet [dict get $roots $clock]]
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { lassign [iterm_xy $iterm] x_root y_root }
        }
        set y [expr {($band_low + [dict get $spine_lines $clock] * ($band_high - $band_low)) / [$block getDefUnits]}]
        dict set trunks $clock [get_full_name [build_spine $clock [dict get $lane_iterms $clock] $x_root $y_root $y]]
    }
    detailed_placement

    # The spine nets are routed wide and spaced.
    create_ndr -name spine_rule -width *2 -spacing *2
    rule_spine_nets spine_rule

    # Balance: the hub's pclk trees and the aclk trees are delayed to the
    # lanes' mean pclk arrival, or the pclk spine to the hub's, whichever
    # is earlier. The lanes' own insertion comes from their slow view.
    set ::clock_tree_built 1
    read_scene_constraints
    set insertion [read_lane_insertion $lane_results/${spine_master}_ss.insertion]
    set pclk_root [dict get $roots pclk]
    estimate_parasitics -placement
    set lanes [lane_arrival pclk [dict get $lane_iterms pclk] $scene [dict get $insertion pclk]]
    set hub   [mean_clock_arrival pclk $scene]
    if {$hub < $lanes} {
        delay_trees pclk $pclk_root [list [dict get $trunks pclk]] $lanes $scene
    } else {
        delay_spine pclk $pclk_root [dict get $trunks pclk] [dict get $lane_iterms pclk] \
            [dict get $insertion pclk] $hub $scene
    }
    estimate_parasitics -placement
    set target [mean_clock_arrival pclk $scene]
    foreach {clock root} $delayed_clocks {
        delay_trees $clock [iterm_net_name [[$block findInst $root] findITerm Y]] {} $target $scene
    }

    # The SRAM clock pins join the register tree.
    join_register_tree $srams_detached
    detailed_placement

    estimate_parasitics -placement
    set lanes [lane_arrival pclk [dict get $lane_iterms pclk] $scene [dict get $insertion pclk]]
    puts [format "spines: mean pclk arrival %.1f ps in the hub, %.1f ps in the lanes; aclk %.1f ps" \
              [mean_clock_arrival pclk $scene] $lanes [mean_clock_arrival aclk $scene]]
}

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
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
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
