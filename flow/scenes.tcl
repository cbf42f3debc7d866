# ==============================================================================
# scenes.tcl
# Timing scenes by mode and corner for the repair stages
# ==============================================================================

# Port budgets are numbers that follow each corner's clock tree, so every
# pair of mode and corner gets a timing mode of its own, read from its SDC
# with port_corner naming the scene.

proc corner_libraries {corner} {
    global corner_tags
    set tag [dict get $corner_tags $corner]
    set names {}
    foreach lib [get_libs *] {
        set name [get_name $lib]
        if {[string match "*_${tag}_*" $name] || [string match "*_$corner" $name] || [string match fakeram* $name]} {
            lappend names $name
        }
    }
    return $names
}

proc repair_scenes {} {
    global repair_modes repair_corners
    set scenes {}
    foreach {mode sdc} $repair_modes {
        foreach corner $repair_corners { lappend scenes ${mode}_$corner $sdc $corner }
    }
    return $scenes
}

# The means are taken from the parasitics at hand, so the budgets are read
# again after each new estimate or extraction once the tree is built. At a
# level with lanes they are then read once more with the strip's leads.
proc read_port_budgets {} {
    global root_dir
    unset -nocomplain ::strip_leads
    foreach {scene sdc corner} [repair_scenes] {
        set ::port_corner $scene
        read_sdc -mode $scene $root_dir/$sdc
    }
    if {[info exists ::spine_master] && [info exists ::clock_tree_built] && $::clock_tree_built} {
        set ::strip_leads [strip_leads]
        foreach {scene sdc corner} [repair_scenes] {
            set ::port_corner $scene
            read_sdc -mode $scene $root_dir/$sdc
        }
    }
    unset ::port_corner
}

# ------------------------------------------------------------------------------
# The strip's mean clock arrival
# ------------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers. The
# top's SDC, with the lanes read as views, finds it over the hub's registers
# alone; timed flat, the lanes' registers count too, and on the built trees
# they come later than the hub's. For each scene and clock, the lead of the
# strip's mean over the hub's is found here from the arrival at each lane's
# clock pins and the lane's own mean insertion and register count at that
# corner (its views' run), and the port constraints take it in
# (::strip_leads), so that the repairs meet the budgets both ways.
proc strip_leads {} {
    global spine_master lane_results
    set block [ord::get_db_block]
    set lanes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $spine_master} { lappend lanes [$inst getName] }
    }
    if {![llength $lanes]} { error "scenes: no instance of $spine_master" }
    set leads {}
    foreach {scene sdc corner} [repair_scenes] {
        set_mode $scene
        set views [read_lane_registers $lane_results/${spine_master}_$corner.insertion]
        set sums {}
        foreach lane $lanes {
            dict for {pin view} $views {
                lassign $view insertion count
                dict for {clock arrival} [pin_clock_arrivals [get_pins $lane/$pin] $scene] {
                    lassign [expr {[dict exists $sums $clock] ? [dict get $sums $clock] : {0.0 0}}] total registers
                    dict set sums $clock [list [expr {$total + $count * ($arrival + $insertion)}] [expr {$registers + $count}]]
                }
            }
        }
        dict for {clock sum} $sums {
            lassign $sum lane_total lane_registers
            # A clock that reaches no register of the hub, such as cclk,
            # has no budget at the top's ports.
            set sinks [::clock_arrival::sinks $clock]
            if {![dict exists $sinks $scene]} continue
            set hub [dict values [dict get $sinks $scene]]
            set hub_mean [expr {[tcl::mathop::+ {*}$hub] / [llength $hub]}]
            set strip_mean [expr {([tcl::mathop::+ {*}$hub] + $lane_total) / ([llength $hub] + $lane_registers)}]
            set lead [expr {round(10.0 * ($strip_mean - $hub_mean)) / 10.0}]
            dict set leads $scene $clock $lead
            puts [format "scenes: %s %s: mean arrival %.1f ps in the hub (%d registers), %.1f ps over the strip (%d); lead %.1f ps" \
                      $scene $clock $hub_mean [llength $hub] $strip_mean [expr {[llength $hub] + $lane_registers}] $lead]
        }
    }
    set_mode [lindex [repair_scenes] 0]
    return $leads
}

# {clock arrival ...} of the rising edges at a pin, midway between early and
# late.
proc pin_clock_arrivals {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    return $found
}

# {pin {insertion registers} ...} of a lane's views' run at one corner.
proc read_lane_registers {file} {
    set values {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        if {[scan $line "%s %f %d" pin insertion registers] != 3} { error "scenes: unreadable line '$line' in $file" }
        dict set values $pin [list $insertion $registers]
    }
    close $in
    return $values
}

proc read_scene_constraints {} {
    global platform
    read_port_budgets
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    flow_hook constraints_read
}

proc read_stage_scenes {stage} {
    global results repair_corners repair_dont_use
    read_db $results/$stage.odb
    foreach corner $repair_corners { read_kit_liberty $corner }
    foreach {scene sdc corner} [repair_scenes] {
        set_mode $scene
        define_scene $scene -mode $scene -liberty [corner_libraries $corner]
    }
    set_dont_use $repair_dont_use
    read_scene_constraints
    set_mode [lindex [repair_scenes] 0]
}
