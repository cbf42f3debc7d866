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
    set first [expr {round(($lane_height - $band - $span) / 2 / 0.048) * 0.048}]
    if {$first < 2.0} {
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
    # Lane: north edge
    # --------------------------------------------------------------------------

    # Clocks in the middle of the edge, where the lane's own trees start.
    set north_pins [concat [lreverse [port_names lane_id*]] crst_n prst_n test_mode scan_en \
                           cclk pclk [port_names scan_in*] [port_names scan_out*]]
    set x [expr {round(($lane_width - ([llength $north_pins] - 1) * $north_pin_pitch) / 2 / 0.048) * 0.048}]
    foreach name $north_pins {
        place_pin -pin_name $name -layer $north_pin_layer -location [list $x $lane_height] -force_to_die_boundary
        set x [expr {$x + $north_pin_pitch}]
    }

} else {

    # --------------------------------------------------------------------------
    # Top: edges by interface
    # --------------------------------------------------------------------------

    set hub_edge [format %.3f [expr {$hub_width - 2.0}]]
    set west_pins [concat cclk pclk sclk crst_n prst_n arst_n test_mode scan_en aclk_out \
                          [port_names axil_*] [port_names scan_in*] [port_names scan_out*]]

    set_io_pin_constraint -pin_names [port_names ing_*] -region top:2.0-$hub_edge
    set_io_pin_constraint -pin_names [port_names eg_*]  -region bottom:2.0-$hub_edge
    set_io_pin_constraint -pin_names $west_pins         -region left:*
    place_pins -hor_layers $side_pin_layer -ver_layers $north_pin_layer -corner_avoidance 2.0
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
