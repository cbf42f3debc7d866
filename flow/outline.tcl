# ==============================================================================
# outline.tcl
# Strip, hub and lane outline from the synthesized areas
# ==============================================================================
# tclsh flow/outline.tcl LANE_RESULTS TOP_RESULTS OUTLINE_FILE

lassign $argv lane_results top_results outline_file

proc synthesized_area {file} {
    set text [read [open $file]]
    if {![regexp -line {^cell_area\s+([0-9.]+)} $text -> area]} {
        error "outline: no cell_area line in $file"
    }
    return $area
}

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap    {value grid} { expr {round($value / $grid) * $grid} }

# ------------------------------------------------------------------------------
# Targets and fixed sizes
# ------------------------------------------------------------------------------

set lane_count       8

# Lane die edges sit on multiples of 1.728 um in x (sites, M1 to M7 pitches)
# and of 1.08 um in y (four rows), and every lane origin in the top lands on
# the same grid in x, so that lane tracks and top tracks line up.
set x_grid           1.728
set y_grid           1.08
set lane_margin      0.54
set channel          4.032
set east_margin      8.064

# Band along the south edge of the lane row: sixteen rows, of which the
# eight outside the lanes' 2 um halo hold the spines' repeaters and the
# clock muxes (PSPTX Specification, outline). The lane origins must also
# keep the lanes' M4 pins on the top's M4 tracks, so the band is a multiple
# of 2.16 um, the least common multiple of four rows and the 48 nm pitch.
set band             4.32
set origin_grid      2.16
if {abs($band / $origin_grid - round($band / $origin_grid)) > 1e-6} {
    error "outline: the band of $band um puts the lanes off the $origin_grid um grid"
}

# SRAM arrangement (flow/settings_psptx.tcl): nine upright 256x128 SRAMs in
# one row at the north edge, with the tag SRAM at the south edge below the
# row's west end. The row leaves escape room for the west pins and the
# SRAM pins at its west end and for the wires to lane 0 at its east end.
set ram_wide_width   16.72
set ram_wide_height  84.0
set ram_tag_width    8.93
set ram_tag_height   42.0
set ram_gap          2.016
set ram_halo         2.0
set hub_west_gap     6.048
set hub_east_gap     7.056
set ram_row_count    9

set ram_row_width [expr {$ram_row_count * $ram_wide_width + ($ram_row_count - 1) * $ram_gap}]
set hub_least     [expr {$hub_west_gap + $ram_row_width + $hub_east_gap}]

# ------------------------------------------------------------------------------
# Die goals
# ------------------------------------------------------------------------------

set die_goal         111500.0

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set lane_area [synthesized_area $lane_results/area.txt]
set top_source synthesis
if {[file exists $top_results/area.txt]} {
    set top_area [synthesized_area $top_results/area.txt]
} else {
    # Until the top is synthesized, its own logic is taken at the plan's
    # 19,000 cells with the lane's mean cell area.
    set text [read [open $lane_results/area.txt]]
    regexp -line {^cells\s+([0-9]+)} $text -> lane_cells
    set top_area [expr {19000.0 * $lane_area / $lane_cells}]
    set top_source estimate
}

# ------------------------------------------------------------------------------
# Lane and strip
# ------------------------------------------------------------------------------

# The lane keeps the width on which the feedthrough budget was measured. The
# hub takes the least width of its SRAM arrangement, and the lane is the
# tallest on the grid at which the strip stays within its die goal.
set lane_width  74.304
set hub_width   [snap_up $hub_least 0.192]
set strip_width [expr {$hub_width + $lane_count * ($lane_width + $channel) + $east_margin}]
set lane_height [expr {floor(($die_goal / $strip_width - $band) / $y_grid + 1e-9) * $y_grid}]
set strip_height [expr {$lane_height + $band}]
set rule "strip within the die goal, hub at the width of its SRAM arrangement"

set core_height [expr {$lane_height - 2 * $lane_margin}]
set lane_core_width [expr {$lane_width - 2 * $lane_margin}]
set lane_percent [expr {100.0 * $lane_area / ($lane_core_width * $core_height)}]

# Top free area: the outline less the lanes, their channels, the east
# margin, and the union of the SRAM halos (the row's halos overlap in its
# gaps)
set row_keepout [expr {($ram_row_width + 2 * $ram_halo) * ($ram_wide_height + 2 * $ram_halo)}]
set tag_keepout [expr {($ram_tag_width + 2 * $ram_halo) * ($ram_tag_height + 2 * $ram_halo)}]
set free [expr {$strip_width * $strip_height - ($lane_count * ($lane_width + $channel) + $east_margin) * $lane_height - $row_keepout - $tag_keepout}]
set top_percent [expr {100.0 * $top_area / $free}]

# ------------------------------------------------------------------------------
# Write
# ------------------------------------------------------------------------------

set out [open $outline_file w]
puts $out "# Outline from synthesis ($rule; top area from $top_source)"
foreach name {lane_area top_area lane_width lane_height lane_margin strip_width strip_height
              hub_width channel band east_margin ram_gap ram_halo hub_west_gap lane_percent top_percent} {
    puts $out [format "set %-16s %10.3f" $name [set $name]]
}
puts $out [format "set %-16s %10s" top_source $top_source]
close $out

puts [format "outline: strip %.3f x %.3f um (%.2f:1), hub %.3f, lane %.3f x %.3f, lanes %.1f%%, top %.1f%% (%s, top area from %s)" \
    $strip_width $strip_height [expr {$strip_width / $strip_height}] $hub_width $lane_width $lane_height \
    $lane_percent $top_percent $rule $top_source]
