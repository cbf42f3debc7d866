# ==============================================================================
# finish.tcl
# Fillers, final database, netlist and parasitics
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set sdc_file $flow_sdc_file
set ::clock_tree_built 1
read_stage_scenes 10_detail_route

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------

# Every threshold needs its own fillers, since each implant ends at a cell.
unset_dont_use $filler_cells
filler_placement $filler_cells
global_connect
check_placement

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the block.
write_stage 11_finish
write_def $results/final.def
write_db $results/final.odb

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $master]} { lappend physical $master }
}
write_verilog -remove_cells [lsort -unique $physical] $results/final.v

# ------------------------------------------------------------------------------
# Parasitics and reports
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
read_port_budgets

check_constraints $results/finish_constraints.txt
report_clock_skew -digits 1 > $results/finish_skew.txt
report_clock_latency -digits 1 > $results/finish_latency.txt
foreach {scene sdc corner} [repair_scenes] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -digits 1 > $results/finish_setup_$scene.txt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 > $results/finish_hold_$scene.txt
}
report_worst_slack -max -digits 1 >  $results/finish_slack.txt
report_worst_slack -min -digits 1 >> $results/finish_slack.txt
report_tns -digits 1 >> $results/finish_slack.txt
report_design_area > $results/finish_area.txt
