# ==============================================================================
# global_place.tcl
# First global placement, before the chains are stitched
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 4_scan_swap
check_constraints $results/global_place_constraints.txt 1

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_clock_slacks $results/global_place_slack.txt

write_stage 5_global_place
