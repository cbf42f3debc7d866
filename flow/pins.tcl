# ==============================================================================
# pins.tcl
# Pin placement by edge and bus order
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

set block [ord::get_db_block]

proc port_names {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

if {$level eq "psptx_lane"} {

    # --------------------------------------------------------------------------
    # Lane: bus slots shared by the west and east edges
    # --------------------------------------------------------------------------

    # Slot s holds west_NAME and east_NAME at one height, so the beat and
    # descriptor buses run straight through every lane and channel. The
    # return bundle lines up position p on both edges: the straight run is
    # across the channel, and inside the lane each position steps one slot
    # (40 pins) as it moves from east p to west p + 1.
    set slots {}
    for {set p 0} {$p < 8} {incr p} {
        foreach field {valid last drop user credit ready} { lappend slots "ret_${field}\[$p\]" }
        lappend slots "ret_bytes\[[expr {2 * $p}]\]" "ret_bytes\[[expr {2 * $p + 1}]\]"
        for {set bit 0} {$bit < 32} {incr bit} { lappend slots "ret_data\[[expr {32 * $p + $bit}]\]" }
    }
    foreach {field width} {desc_valid 1 desc_lane 3 desc_key 1 desc_seq 1 desc_drop 1 desc_data 183
                           beat_valid 1 beat_lane 3 beat_sop 1 beat_eop 1 beat_bytes 5 beat_data 128
                           link_stop 8} {
        if {$width == 1} {
            lappend slots $field
        } else {
            for {set bit 0} {$bit < $width} {incr bit} { lappend slots "$field\[$bit\]" }
        }
    }

    set span [expr {([llength $slots] - 1) * $side_pin_pitch}]
    set first $side_pin_start
    if {$first + $span > $lane_height - 2.0} {
        error "pins: [llength $slots] slots at $side_pin_pitch um do not fit the lane's edges"
    }

    set slot 0
    foreach name $slots {
        set y [expr {$first + $slot * $side_pin_pitch}]
        if {[$block findBTerm west_$name] ne "NULL"} {
            place_pin -pin_name west_$name -layer $side_pin_layer -location [list 0 $y] -force_to_die_boundary
        }
        if {[$block findBTerm east_$name] ne "NULL"} {
            place_pin -pin_name east_$name -layer $side_pin_layer -location [list $lane_width $y] -force_to_die_boundary
        }
        incr slot
    }

    # --------------------------------------------------------------------------
    # Lane: south edge
    # --------------------------------------------------------------------------

    # Control and scan pins face the top's band. The clocks stand in the
    # middle of the edge, where the lane's own trees start.
    set control_pins [concat [lreverse [port_names lane_id*]] crst_n prst_n test_mode scan_en \
                             cclk pclk [port_names scan_in*] [port_names scan_out*]]
    set x [expr {round(($lane_width - ([llength $control_pins] - 1) * $control_pin_pitch) / 2 / 0.048) * 0.048}]
    foreach name $control_pins {
        place_pin -pin_name $name -layer $control_pin_layer -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $control_pin_pitch}]
    }

} else {

    # --------------------------------------------------------------------------
    # Top: edges by interface
    # --------------------------------------------------------------------------

    set hub_edge [format %.3f [expr {$hub_width - 2.0}]]
    set west_pins [concat cclk pclk sclk crst_n prst_n arst_n test_mode scan_en aclk_out \
                          [port_names axil_*] [port_names scan_in*] [port_names scan_out*]]

    # With an SRAM row at the north or south edge, the west pins keep to the
    # longest stretch of the west edge that no SRAM near it faces. Their
    # wires then stay out of the escape room west of the row, which the
    # SRAM pins fill.
    set west_region *
    if {[info exists west_pins_clear_of_rams] && $west_pins_clear_of_rams} {
        set blocked {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match fakeram* [[$inst getMaster] getName]]} continue
            set box [$inst getBBox]
            if {[$box xMin] / 1000.0 > 2 * $hub_west_gap} continue
            lappend blocked [list [expr {[$box yMin] / 1000.0 - $macro_halo}] [expr {[$box yMax] / 1000.0 + $macro_halo}]]
        }
        set best {0 0}
        set low 2.0
        foreach span [lsort -real -index 0 [concat $blocked [list [list [expr {$strip_height - 2.0}] $strip_height]]]] {
            lassign $span span_low span_high
            if {$span_low - $low > [lindex $best 1] - [lindex $best 0]} { set best [list $low $span_low] }
            set low [expr {max($low, $span_high)}]
        }
        set west_region [format %.3f-%.3f {*}$best]
        puts "pins: west pins from $west_region um"
    }

    # The clock pins take the foot of the west edge, level with the band,
    # so that their routes to the clock muxes at the band's west end run
    # straight and side by side (spines.tcl).
    set clock_pins {cclk sclk pclk}
    if {$west_region ne "*"} {
        lassign [split $west_region -] west_low west_high
        set clock_high [expr {$west_low + $clock_pin_span}]
        set west_pins [lmap name $west_pins {if {$name in $clock_pins} continue; set name}]
        set_io_pin_constraint -pin_names $clock_pins -region left:$west_low-[format %.3f $clock_high]
        set west_region [format %.3f-%s $clock_high $west_high]
    }

    set_io_pin_constraint -pin_names [port_names ing_*] -region top:2.0-$hub_edge
    set_io_pin_constraint -pin_names [port_names eg_*]  -region bottom:2.0-$hub_edge
    set_io_pin_constraint -pin_names $west_pins         -region left:$west_region
    place_pins -hor_layers $side_pin_layer -ver_layers $north_pin_layer -corner_avoidance 2.0

    # --------------------------------------------------------------------------
    # Top: north and south pins off the M5 strap pairs
    # --------------------------------------------------------------------------

    # The M5 strap pairs of the power grid run to the north and south edges,
    # as the top's rows have no margin in y. A pin in a pair or within the
    # keep-out of it leaves shorts and end-of-line markers, so it moves to
    # the next free track outside, two tracks from its neighbours.
    set dbu       [$block getDefUnits]
    set die_top   [[$block getDieArea] yMax]
    set step      [[[ord::get_db_tech] findLayer $north_pin_layer] getPitchX]
    set keepout   [expr {round($strap_pin_keepout * $dbu)}]
    set m5_width  [expr {round([dict get $strap_m5 width] * $dbu)}]
    set m5_pitch  [expr {round([dict get $strap_m5 pitch] * $dbu)}]
    set pair_low  [expr {[[$block getCoreArea] xMin] + round([dict get $strap_m5 offset] * $dbu) - $m5_width / 2 - $keepout}]
    set pair_span [expr {2 * $m5_width + round([dict get $strap_m5 spacing] * $dbu) + 2 * $keepout}]
    set x_low     [expr {round(2.0 * $dbu)}]
    set x_high    [expr {round($hub_edge * $dbu)}]

    proc on_strap {x half} {
        upvar pair_low pair_low pair_span pair_span m5_pitch m5_pitch
        expr {($x + $half - $pair_low) % $m5_pitch < $pair_span + 2 * $half}
    }

    foreach edge {top bottom} {
        set pins {}
        foreach bterm [$block getBTerms] {
            if {![string match {[ie]*g_*} [$bterm getName]]} continue
            set box [[lindex [$bterm getBPins] 0] getBBox]
            if {($edge eq "top") != ([$box yMax] == $die_top)} continue
            lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
        }
        # Left to right, a pin moves only off a pair or away from the pin
        # that it follows; right to left, a crowd at the end of the range
        # moves back.
        set pins [lsort -integer -index 1 $pins]
        set last [expr {$x_low - 2 * $step}]
        set places {}
        foreach pin $pins {
            lassign $pin name x w
            set new [expr {max($x, $last + 2 * $step)}]
            while {[on_strap $new [expr {$w / 2}]]} { incr new $step }
            lappend places $new
            set last $new
        }
        set next [expr {$x_high + 2 * $step}]
        for {set i [expr {[llength $pins] - 1}]} {$i >= 0} {incr i -1} {
            set w [lindex $pins $i 2]
            set new [expr {min([lindex $places $i], $next - 2 * $step)}]
            while {[on_strap $new [expr {$w / 2}]]} { incr new -$step }
            lset places $i $new
            set next $new
        }

        set moved 0
        foreach pin $pins new $places {
            lassign $pin name x w h
            if {$new == $x} continue
            if {$new < $x_low} { error "pins: no free track for $name on the $edge edge" }
            set y [expr {$edge eq "top" ? $die_top : 0}]
            place_pin -pin_name $name -layer $north_pin_layer \
                -location [list [expr {double($new) / $dbu}] [expr {double($y) / $dbu}]] \
                -pin_size [list [expr {double($w) / $dbu}] [expr {double($h) / $dbu}]] -force_to_die_boundary
            incr moved
        }
        puts "pins: $moved pins on the $edge edge moved off the M5 strap pairs"
    }
}

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
    }
    if {!$placed && [[$bterm getNet] getSigType] ni {POWER GROUND}} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports have no place, such as [lrange $missing 0 4]"
}

write_stage 2_pins
