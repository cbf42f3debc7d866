# ==============================================================================
# floorplan.tcl
# Outline, rows, tracks, macros and taps
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_kit_lefs
read_kit_liberty ss
read_verilog $results/synth/$level.v
link_design $level
read_constraints

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The top's rows run from the south edge to the north edge, because the
# lanes stand on the south edge, where their origins keep the lane tracks on
# the top's.
if {$level eq "psptx_lane"} {
    set die_width     $lane_width
    set die_height    $lane_height
    set margin_x      $lane_margin
    set margin_y      $lane_margin
} else {
    set die_width     $strip_width
    set die_height    $strip_height
    set margin_x      $lane_margin
    set margin_y      0
}

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc instances_of {master_name} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend names [$inst getName] }
    }
    return [lmap name [lsort -dictionary $names] { $block findInst $name }]
}

proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

if {$level eq "psptx"} {

    # Lanes: one row east of the hub, lane 0 next to it, each lane origin on
    # the same track grid as the top.
    for {set lane 0} {$lane < 8} {incr lane} {
        set x [expr {$hub_width + $channel + $lane * ($lane_width + $channel)}]
        place_macro -macro_name u_lane$lane -location [list $x 0] -orientation R0 -exact
    }

    # SRAMs: one row across the hub, upright in R0 with their pins facing
    # west, the tag and key SRAMs nearest the west edge and the egress
    # buffers after them in lane order.
    set tag_rams [instances_of fakeram7_256x34]
    set key_rams {}
    set egress_rams {}
    foreach inst [instances_of fakeram_256x128] {
        if {[string match -nocase *key* [$inst getName]]} {
            lappend key_rams $inst
        } else {
            lappend egress_rams $inst
        }
    }
    if {[llength $tag_rams] != 1 || [llength $key_rams] != 1 || [llength $egress_rams] != 8} {
        error "floorplan: expected 1 tag, 1 key and 8 egress SRAMs, found [llength $tag_rams], [llength $key_rams] and [llength $egress_rams]"
    }

    # Each SRAM steps down the 48 nm pin grid from the strip's center line
    # until the first rail outside its halo, below and above, keeps the
    # clearance. Closer, the rail gets no strap over the halo's length.
    set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / 1000.0}]
    proc rail_below {edge} { expr {fmod($edge + 1e-6, $::row_height) - 1e-6} }
    proc rail_above {edge} { expr {$::row_height - fmod($edge - 1e-6, $::row_height) - 1e-6} }

    set x $hub_west_gap
    foreach inst [concat $tag_rams $key_rams $egress_rams] {
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / 1000.0}]
        set height [expr {[$master getHeight] / 1000.0}]
        set y [snap_down [expr {($die_height - $height) / 2}] 0.048]
        while {[rail_below [expr {$y - $macro_halo}]] < $ram_rail_clearance ||
               [rail_above [expr {$y + $height + $macro_halo}]] < $ram_rail_clearance} {
            set y [expr {$y - 0.048}]
        }
        place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.048] $y] -orientation R0 -exact
        set x [expr {$x + $width + $ram_gap}]
    }

    # Standard cells keep the halo clear of every macro. The rows under the
    # 4 um channels vanish, so the channels carry wires only.
    foreach inst [concat $tag_rams $key_rams $egress_rams] {
        $inst setPlacementStatus FIRM
    }
    for {set lane 0} {$lane < 8} {incr lane} {
        [[ord::get_db_block] findInst u_lane$lane] setPlacementStatus FIRM
    }

    # The band over the lanes and the margin east of lane 7 are kept for
    # clock, reset, test and scan buffers. Soft blockages keep the hub's
    # logic out of them, which would otherwise spill along the whole strip
    # and stretch the hub's paths to the lanes.
    set lane_row_start [expr {$hub_width + $channel}]
    set lane_row_end   [expr {$die_width - $east_margin}]
    create_blockage -region [list $lane_row_start $lane_height $die_width $die_height] -soft
    create_blockage -region [list $lane_row_end 0 $die_width $lane_height] -soft
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set halo [expr {$level eq "psptx" ? $macro_halo : 0}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

write_stage 1_floorplan
