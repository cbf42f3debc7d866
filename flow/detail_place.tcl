# ==============================================================================
# detail_place.tcl
# Placement with the chains, repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 6_scan_stitch

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The lockup latches, scan_out buffers and scan_en tree stand where the
# stitch put them; an incremental pass places them among the rest.
global_placement -incremental -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $results/detail_place_constraints.txt
report_clock_slacks $results/detail_place_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/detail_place_paths.txt
report_tns > $results/detail_place_tns.txt
report_design_area > $results/detail_place_area.txt
flow_hook placement_reports

# Threshold mix: SLVT cells may be at most 35% of the level's cells (taps,
# SRAMs and lanes aside).
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [$inst isBlock]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { dict incr counts $tag }
    incr total
}
set out [open $results/detail_place_cells.txt w]
dict for {tag count} $counts {
    puts $out [format "%-4s %8d %6.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
puts $out [format "%-4s %8d" all $total]
close $out
if {[dict get $counts SL] > 0.35 * $total} {
    error "detail_place: SLVT cells are over 35% of $total"
}

write_stage 7_detail_place
write_def $results/placed.def
