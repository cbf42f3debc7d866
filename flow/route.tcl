# ==============================================================================
# route.tcl
# Global routing with repair, then detailed routing
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set sdc_file $flow_sdc_file
set ::clock_tree_built 1

if {$::env(FLOW_STAGE) eq "9_global_route"} {

    read_stage_scenes 8_clock_tree
    estimate_parasitics -placement
    read_port_budgets

    # --------------------------------------------------------------------------
    # Global route
    # --------------------------------------------------------------------------

    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -congestion_report_file $results/global_route_congestion.rpt

    # --------------------------------------------------------------------------
    # Repair on the routes
    # --------------------------------------------------------------------------

    estimate_parasitics -global_routing
    read_port_budgets
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use $hold_cells
    flow_hook hold_repair_begin
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
    flow_hook hold_repair_end
    set_dont_use $hold_cells

    detailed_placement
    global_route -end_incremental
    check_placement

    estimate_parasitics -global_routing
    check_constraints $results/global_route_constraints.txt
    report_clock_skew -digits 1 > $results/global_route_skew.txt
    foreach {scene sdc corner} [repair_scenes] {
        report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 1 > $results/global_route_setup_$scene.txt
        report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 > $results/global_route_hold_$scene.txt
    }
    report_worst_slack -max -digits 1 >  $results/global_route_slack.txt
    report_worst_slack -min -digits 1 >> $results/global_route_slack.txt
    report_tns -digits 1 >> $results/global_route_slack.txt
    report_design_area > $results/global_route_area.txt

    write_guides $results/9_global_route.guide
    write_stage 9_global_route

} else {

    read_stage_scenes 9_global_route
    estimate_parasitics -global_routing
    read_port_budgets

    # --------------------------------------------------------------------------
    # Detailed route
    # --------------------------------------------------------------------------

    # The database keeps the guides of the global route stage.
    detailed_route -droute_end_iter $route_iterations -output_drc $results/detail_route_drc.rpt -verbose 1

    # At a level with lanes, the strip's lead in the port budgets (scenes.tcl)
    # is found again on the extracted wires before the repair: on the top's
    # estimates before routing it had come out 20 to 35 ps shorter at FF
    # than on the extracted wires of run T6. Timing takes an extraction
    # through its SPEF.
    if {[info exists spine_master]} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $results/detail_route.spef
        read_spef $results/detail_route.spef
        read_port_budgets
    }
    flow_hook routed_repair

    # --------------------------------------------------------------------------
    # Port buffers
    # --------------------------------------------------------------------------

    # Every input that switches meets a buffer first, and every output that
    # logic drives is driven through one, the forwarded clock too. This is
    # done once the repairs have put their hold buffers ahead of the capture
    # flops, which leaves few ports. Clock inputs get theirs from the tree.
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
            }
            if {$driver ne "" && ![regexp {^(BUF|HB|TIE)} $driver]} {
                insert_buffer -buffer_cell $port_buffer_cell -buffer_name port_buffer -net_name port_net \
                    -load_pins [list [sta::get_port_pin [get_ports [$bterm getName]]]]
            }
            continue
        }
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
        set logic 0
        foreach iterm [$net getITerms] {
            if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set logic 1 }
        }
        if {$logic} {
            insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell \
                -buffer_name port_buffer -net_name port_net
        }
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -output_drc $results/detail_route_drc.rpt -verbose 1

    # ASAP7 has no antenna rules, so the check is only a record.
    check_antennas -report_file $results/detail_route_antenna.rpt

    report_design_area > $results/detail_route_area.txt

    write_stage 10_detail_route
}
