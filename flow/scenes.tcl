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
# again after each new estimate or extraction once the tree is built.
proc read_port_budgets {} {
    global root_dir
    foreach {scene sdc corner} [repair_scenes] {
        set ::port_corner $scene
        read_sdc -mode $scene $root_dir/$sdc
    }
    unset ::port_corner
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
