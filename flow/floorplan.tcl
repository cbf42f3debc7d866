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

# The top's rows run from the south edge to the north edge, so that the
# lane origins, on the band along the south edge, keep the lane tracks on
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

    # Lanes: one row east of the hub on the band, lane 0 next to it, each
    # lane origin on the same track grid as the top.
    for {set lane 0} {$lane < 8} {incr lane} {
        set x [expr {$hub_width + $channel + $lane * ($lane_width + $channel)}]
        place_macro -macro_name u_lane$lane -location [list $x $band] -orientation R0 -exact
    }

    # SRAMs: the arrangement of the settings. The row's SRAMs stand upright
    # in R0 with their pins facing west, in the order given, at the south
    # edge, the center line or the north edge. The others stand along the
    # north or south edge from the west, or from the x that an item gives;
    # turned ones face their pins away from the edge, towards the logic
    # between them and the row.
    set rams {}
    foreach inst [instances_of fakeram7_256x34] { dict set rams tag $inst }
    set egress 0
    foreach inst [instances_of fakeram_256x128] {
        if {[string match -nocase *key* [$inst getName]]} {
            dict set rams key $inst
        } else {
            dict set rams egress$egress $inst
            incr egress
        }
    }
    set roles [concat $ram_row [lmap item [concat $ram_north $ram_south] {lindex $item 0}]]
    if {[dict size $rams] != 10 || [llength $roles] != 10 || [llength [lsort -unique $roles]] != 10} {
        error "floorplan: the arrangement places [lsort $roles], the design has [lsort [dict keys $rams]]"
    }

    # Each SRAM steps on the 48 nm pin grid, away from the edge that it
    # stands at, until the first rail outside its halo, below and above,
    # keeps the clearance. Closer, the rail gets no strap over the halo's
    # length.
    set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / 1000.0}]
    proc rail_below {edge} { expr {fmod($edge + 1e-6, $::row_height) - 1e-6} }
    proc rail_above {edge} { expr {$::row_height - fmod($edge - 1e-6, $::row_height) - 1e-6} }
    proc clear_of_rails {y height step} {
        global macro_halo ram_rail_clearance die_height
        for {set tries 0} {$tries < 100} {incr tries} {
            set below [expr {$y - $macro_halo}]
            set above [expr {$y + $height + $macro_halo}]
            if {($below < 1e-6 || [rail_below $below] >= $ram_rail_clearance) &&
                ($above > $die_height - 1e-6 || [rail_above $above] >= $ram_rail_clearance)} {
                return $y
            }
            set y [expr {$y + $step}]
        }
        error "floorplan: no SRAM position clear of the rails near $y"
    }

    proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

    proc place_ram {inst x side orientation} {
        global macro_halo die_height
        set master [$inst getMaster]
        set width  [expr {[$master getWidth] / 1000.0}]
        set height [expr {[$master getHeight] / 1000.0}]
        if {$orientation in {R90 R270}} { lassign [list $height $width] width height }
        switch $side {
            south  { set y [clear_of_rails [snap_up $macro_halo 0.048] $height 0.048] }
            north  { set y [clear_of_rails [snap_down [expr {$die_height - $macro_halo - $height}] 0.048] $height -0.048] }
            center { set y [clear_of_rails [snap_down [expr {($die_height - $height) / 2}] 0.048] $height -0.048] }
        }
        place_macro -macro_name [$inst getName] -location [list [snap_down $x 0.048] $y] -orientation $orientation -exact
        return $width
    }

    set x $hub_west_gap
    foreach role $ram_row {
        set x [expr {$x + [place_ram [dict get $rams $role] $x $ram_row_side R0] + $ram_gap}]
    }
    foreach {side items} [list north $ram_north south $ram_south] {
        set x $hub_west_gap
        foreach item $items {
            lassign $item role orientation at
            if {$at ne ""} { set x $at }
            set x [expr {$x + [place_ram [dict get $rams $role] $x $side $orientation] + $ram_gap}]
        }
    }

    # Standard cells keep the halo clear of every macro. The rows under the
    # 4 um channels vanish, so the channels carry wires only.
    foreach inst [dict values $rams] {
        $inst setPlacementStatus FIRM
    }
    for {set lane 0} {$lane < 8} {incr lane} {
        [[ord::get_db_block] findInst u_lane$lane] setPlacementStatus FIRM
    }

    # The band under the lanes and the margin east of lane 7 are kept for
    # clock, reset, test and scan buffers. Soft blockages keep the hub's
    # logic out of them, which would otherwise spill along the whole strip
    # and stretch the hub's paths to the lanes.
    set lane_row_start [expr {$hub_width + $channel}]
    set lane_row_end   [expr {$die_width - $east_margin}]
    create_blockage -region [list $lane_row_start 0 $die_width $band] -soft
    create_blockage -region [list $lane_row_end $band $die_width $die_height] -soft
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

set halo [expr {$level eq "psptx" ? $macro_halo : 0}]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

write_stage 1_floorplan
