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

set lane_utilization 0.52
set top_utilization  0.52
set aspect           6.0
set lane_count       8

# Lane die edges sit on multiples of 1.728 um in x (sites, M1 to M7 pitches)
# and of 1.08 um in y (four rows), and every lane origin in the top lands on
# the same grid, so that lane tracks and top tracks line up.
set x_grid           1.728
set y_grid           1.08
set lane_margin      0.54
set channel          4.032
set band             5.13
set east_margin      8.064

# SRAM row: tag SRAM first, then the key SRAM and eight egress buffers.
set ram_wide_width   16.72
set ram_wide_height  84.0
set ram_tag_width    8.93
set ram_tag_height   42.0
set ram_gap          2.016
set ram_halo         2.0
set hub_west_gap     6.048
set hub_east_gap     10.176

set ram_row_width [expr {$ram_tag_width + 9 * $ram_wide_width + 9 * $ram_gap}]
set hub_least     [expr {$hub_west_gap + $ram_row_width + $hub_east_gap}]
set ram_keepout   [expr {($ram_row_width + 2 * $ram_halo) * ($ram_wide_height + 2 * $ram_halo)}]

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

set lane_core_area [expr {$lane_area / $lane_utilization}]

# ------------------------------------------------------------------------------
# Solve for the strip height
# ------------------------------------------------------------------------------

# For a strip height H the lanes are H less the band tall, W = 6 H, and the
# top's free area is the outline less the lanes, their channels and the SRAM
# keep-out. The top's utilization falls as H grows, so H is found by
# bisection where it meets the target.
proc strip_at {height} {
    global lane_core_area lane_margin band channel lane_count aspect ram_keepout top_area east_margin
    set lane_height [expr {$height - $band}]
    set core_height [expr {$lane_height - 2 * $lane_margin}]
    set lane_width  [expr {$lane_core_area / $core_height + 2 * $lane_margin}]
    set width       [expr {$aspect * $height}]
    set hub_width   [expr {$width - $lane_count * ($lane_width + $channel) - $east_margin}]
    set free        [expr {$width * $height - ($lane_count * ($lane_width + $channel) + $east_margin) * $lane_height - $ram_keepout}]
    return [list $lane_height $lane_width $width $hub_width $free]
}

set low 60.0
set high 400.0
for {set step 0} {$step < 200} {incr step} {
    set middle [expr {($low + $high) / 2}]
    lassign [strip_at $middle] lane_height lane_width width hub_width free
    if {$free > 0 && $top_area / $free < $top_utilization} {
        set high $middle
    } else {
        set low $middle
    }
}
set height $high
lassign [strip_at $height] lane_height lane_width width hub_width free

# The hub can be no narrower than its SRAM row. Where the solution is, the
# strip is made taller until the hub holds the row, and the top starts
# below its target.
set rule "both levels at their targets"
if {$hub_width < $hub_least} {
    set low $height
    set high 400.0
    for {set step 0} {$step < 200} {incr step} {
        set middle [expr {($low + $high) / 2}]
        lassign [strip_at $middle] lane_height lane_width width hub_width free
        if {$hub_width >= $hub_least} { set high $middle } else { set low $middle }
    }
    set height $high
    set rule "hub held to its SRAM row"
}

# ------------------------------------------------------------------------------
# Snap to the grids
# ------------------------------------------------------------------------------

set lane_height [snap [expr {$height - $band}] $y_grid]
set core_height [expr {$lane_height - 2 * $lane_margin}]
set lane_width  [snap [expr {$lane_core_area / $core_height + 2 * $lane_margin}] $x_grid]
set strip_height [expr {$lane_height + $band}]
set hub_width   [snap_up [expr {max($aspect * $strip_height - $lane_count * ($lane_width + $channel) - $east_margin, $hub_least)}] 0.192]
set strip_width [expr {$hub_width + $lane_count * ($lane_width + $channel) + $east_margin}]

set lane_core_width [expr {$lane_width - 2 * $lane_margin}]
set lane_percent [expr {100.0 * $lane_area / ($lane_core_width * $core_height)}]
set free [expr {$strip_width * $strip_height - ($lane_count * ($lane_width + $channel) + $east_margin) * $lane_height - $ram_keepout}]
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
