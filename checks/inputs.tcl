# ==============================================================================
# inputs.tcl
# Database, Liberty, SDC and parasitics of a check
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set corner_tags {ss SS tt TT ff FF}
set vt_tags     {RVT R LVT L SLVT SL}

# ------------------------------------------------------------------------------
# Report lines
# ------------------------------------------------------------------------------

# Any failed item gives a non-zero exit status.
set failures 0

proc result {item figure limit pass} {
    global failures
    set verdict [expr {$pass ? "PASS" : "FAIL"}]
    if {!$pass} { incr failures }
    puts [format "%-56s %-28s %-20s %s" $item $figure $limit $verdict]
}

# A figure without a limit of its own
proc info_line {item figure} {
    puts [format "%-56s %-28s %-20s %s" $item $figure - INFO]
}

# An input that cannot be read fails its item and ends the check.
proc fail_input {item reason} {
    result $item "unreadable" $reason 0
    finish
}

proc finish {} {
    global failures
    if {$failures} { exit 1 }
    exit 0
}

proc input {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default ne ""} { return $default }
    fail_input "input/$name" "not set"
}

proc existing {name path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail_input "input/$name" "missing or empty: $path"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

proc read_kit_lefs {} {
    global lef_dir vt_tags
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach {vt tag} $vt_tags {
        read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram7_256x34.lef
}

proc kit_libs {corner} {
    global lib_dir corner_tags vt_tags
    if {![dict exists $corner_tags $corner]} {
        fail_input input/CHECK_CORNER "unknown corner $corner"
    }
    set tag [dict get $corner_tags $corner]
    set libs {}
    foreach {vt vt_tag} $vt_tags {
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x34.lib
    return $libs
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# CHECK_DB is an .odb, or a DEF read over the kit's LEFs and those of
# CHECK_LEFS (the lane abstract at the top).
# The level of CHECK_LEVEL, read with its design, Liberty and mode.
proc read_level {} {
    set level [input CHECK_LEVEL]
    if {$level ni {psptx psptx_lane}} {
        fail_input input/CHECK_LEVEL "unknown level $level"
    }
    read_design
    read_timing
    read_mode
    return $level
}

proc read_design {} {
    set design [existing CHECK_DB [input CHECK_DB]]
    if {[string match *.odb $design]} {
        read_db $design
    } else {
        read_kit_lefs
        foreach lef [input CHECK_LEFS none] {
            if {$lef ne "none"} { read_lef [existing CHECK_LEFS $lef] }
        }
        read_def $design
    }
    if {[ord::get_db_block] eq "NULL"} {
        fail_input input/CHECK_DB "no design in $design"
    }
}

# Liberty of the corner, then the lane views of CHECK_LIBS.
proc read_timing {} {
    set corner [input CHECK_CORNER ss]
    foreach lib [kit_libs $corner] { read_liberty [existing CHECK_CORNER $lib] }
    foreach lib [input CHECK_LIBS none] {
        if {$lib ne "none"} { read_liberty [existing CHECK_LIBS $lib] }
    }
}

proc read_mode {} {
    global platform
    set sdc [existing CHECK_SDC [input CHECK_SDC]]
    read_sdc $sdc

    # Clocks are propagated through the built tree. A database from before
    # the tree is read with CHECK_CLOCKS=ideal, since its clock nets are
    # still unbuffered.
    if {[input CHECK_CLOCKS propagated] eq "propagated"} {
        set_propagated_clock [all_clocks]
    }
    source $platform/setRC.tcl
    set spef [input CHECK_SPEF none]
    if {$spef ne "none"} {
        read_spef [existing CHECK_SPEF $spef]
        return spef
    }
    estimate_parasitics -placement
    return placement
}

proc mode_name {} {
    file rootname [file tail [input CHECK_SDC]]
}

# ------------------------------------------------------------------------------
# Clock sources
# ------------------------------------------------------------------------------

# Whether a cell's output, directly or through up to eight buffers, delay
# cells or inverters, carries a clock: the flop of a clock divider. The tree
# builder may buffer the divider's output ahead of the inverter and the
# buffer on which the divided clock is defined, and in run T8 a repair put a
# delay cell (HB1xp67) between that inverter and buffer.
proc drives_clock {cell {depth 0}} {
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} { return 1 }
        if {$depth >= 8} continue
        set net [get_nets -quiet -of_objects $output]
        if {![llength $net]} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set next [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV|HB)} [get_property $next ref_name]] && [drives_clock $next [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
