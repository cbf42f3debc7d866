# ==============================================================================
# clock_tree.tcl
# Insertion delay, skew and clock-path slew of a level
# ==============================================================================

source [file join [file dirname [info script]] inputs.tcl]

set corner [input CHECK_CORNER ss]
set level  [read_level]
set mode [mode_name]

# Insertion delay and skew are targets at the slow corner. Other corners
# and the shift clock are reported without a limit.
set insertion_limits {cclk 600 pclk 600 aclk 700}
set skew_limits      {psptx_lane 80}
set timed [expr {$corner eq "ss"}]

# ------------------------------------------------------------------------------
# Clock-path slew limit of the SDC
# ------------------------------------------------------------------------------

# The limit is read from the mode's SDC and from every SDC file that it
# names, since the timer gives no query for it. The tightest value counts.
proc sdc_clock_slew_limit {sdc} {
    set files [list $sdc]
    set limit ""
    for {set index 0} {$index < [llength $files]} {incr index} {
        set file [lindex $files $index]
        set channel [open $file]
        set text [read $channel]
        close $channel
        foreach name [regexp -all -inline {[A-Za-z0-9_./-]+\.sdc} $text] {
            set path [file join [file dirname $file] [file tail $name]]
            if {[file isfile $path] && $path ni $files} { lappend files $path }
        }
        foreach line [split $text \n] {
            set line [string trim $line]
            if {[string match #* $line]} continue
            if {![string match set_max_transition* $line]} continue
            if {[string first -clock_path $line] < 0} continue
            set value [lindex [regexp -inline {\s([0-9]+\.?[0-9]*)(\s|$)} $line] 1]
            if {$value eq ""} {
                fail_input clock_tree/sdc "unparsed line: $line"
            }
            if {$limit eq "" || $value < $limit} { set limit $value }
        }
    }
    return $limit
}
set slew_limit [sdc_clock_slew_limit [input CHECK_SDC]]

# ------------------------------------------------------------------------------
# Tree pins
# ------------------------------------------------------------------------------

proc cell_kind {cell} {
    set name [get_property $cell ref_name]
    if {[regexp {^ICG} $name]} { return gate }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name]} { return register }
    if {[regexp {^(fakeram|psptx_lane)} $name]} { return macro }
    return logic
}

# Every pin from the clock source to the clock pins of registers, macros
# and lanes: buffer, inverter, clock gate and clock mux pins included.
proc tree_pins {source} {
    set pins {}
    set seen {}
    set drivers [list $source]
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        # OpenROAD returns no net for a port by -of_objects, so the port's
        # net is found by its name instead.
        set nets [get_nets -quiet -of_objects $driver]
        if {$nets eq "NULL" || ![llength $nets]} { set nets [get_nets -quiet [get_full_name $driver]] }
        foreach net $nets {
            if {[dict exists $seen [get_full_name $net]]} continue
            dict set seen [get_full_name $net] 1
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend pins $load
                set cell [get_cells -of_objects $load]
                set kind [cell_kind $cell]
                if {$kind eq "logic" || ($kind eq "gate" && [get_property $load lib_pin_name] eq "CLK")} {
                    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                        lappend pins $output
                        lappend drivers $output
                    }
                }
            }
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# The registers that take a data input port or drive a data output port,
# through logic or not: the clock arrival there is what a neighbor's port
# timing meets. The clock and reset ports are left out.
proc port_register_cells {} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
    }
    set cells {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in $clock_sources || [string match *rst_n $name]} continue
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat]
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat]
        }
        foreach pin $ends {
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $cells
}
set port_cells [port_register_cells]

set clocks [all_clocks]
if {![llength $clocks]} {
    fail_input clock_tree/$level/$mode "the SDC defines no clock"
}

set worst_slew  0.0
set worst_pin   none
set tree_count  0

foreach clock $clocks {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {![llength $sources]} continue

    # Register clock pins, macros, lanes and a divider's flop, which is a
    # clock's source (drives_clock, inputs.tcl), left out
    set sinks {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[cell_kind $cell] eq "register" && ![drives_clock $cell]} { lappend sinks $pin }
    }

    # A forwarded clock on a port has no registers of its own, and cclk at
    # the top reaches only the lanes, whose trees flat timing measures.
    set item clock_tree/$level/$mode/$corner/$name
    set pins {}
    foreach source $sources { lappend pins {*}[tree_pins $source] }
    if {![llength $sinks]} {
        set port [get_ports -quiet [get_full_name [lindex $sources 0]]]
        if {[get_property $clock is_generated] && [llength $port]} {
            # Its arrival at the port, from which the neighbor's budgets count
            set late  [get_property $port arrival_max_rise]
            set early [get_property $port arrival_min_rise]
            # A port that the clock does not reach reads 0, which no tree gives.
            if {![string is double -strict $late] || ![string is double -strict $early] || $early <= 0.0} {
                fail_input $item/port_arrival "no arrival at port [get_full_name $port]"
            }
            info_line $item/port_arrival [format "%.1f ps (early %.1f ps)" $late $early]
            continue
        }
        if {![llength $pins]} {
            fail_input $item "no clock pins reached"
        }
        info_line $item/insertion "no registers at this level"
    }

    if {[llength $sinks]} {
        set latest   ""
        set earliest ""
        set earliest_early ""
        foreach pin $sinks {
            set arrival [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $arrival] || ![string is double -strict $early]} {
                fail_input $item "no arrival at [get_full_name $pin]"
            }
            if {$latest eq "" || $arrival > $latest} { set latest $arrival }
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
            if {$earliest_early eq "" || $early < $earliest_early} { set earliest_early $early }
        }
        set skew [expr {$latest - $earliest}]
        set figure_insertion [format "%.1f ps (%d pins)" $latest [llength $sinks]]
        set figure_skew [format "%.1f ps" $skew]

        # Insertion delay
        if {$timed && [dict exists $insertion_limits $name]} {
            set limit [dict get $insertion_limits $name]
            result $item/insertion $figure_insertion "<= $limit ps" [expr {$latest <= $limit}]
        } else {
            info_line $item/insertion $figure_insertion
        }

        # Skew
        if {$timed && [dict exists $skew_limits $level] && [dict exists $insertion_limits $name]} {
            set limit [dict get $skew_limits $level]
            result $item/skew $figure_skew "<= $limit ps" [expr {$skew <= $limit}]
        } else {
            info_line $item/skew $figure_skew
        }

        # The same spread with the early derate on the earliest pin
        info_line $item/skew_with_derates [format "%.1f ps" [expr {$latest - $earliest_early}]]

        # Arrival at the port registers of this clock
        set arrivals {}
        foreach pin $sinks {
            if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
        if {[llength $arrivals]} {
            set arrivals [lsort -real $arrivals]
            info_line $item/port_registers [format "%.1f to %.1f ps, mean %.1f (%d pins)" \
                [lindex $arrivals 0] [lindex $arrivals end] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
        } else {
            info_line $item/port_registers "no port registers"
        }
    }

    # Slew along the tree
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail_input $item/slew "no slew at [get_full_name $pin]"
        }
        incr tree_count
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}

# ------------------------------------------------------------------------------
# Spread between each lane's two clock pins in shift mode
# ------------------------------------------------------------------------------

# In shift mode sclk reaches a lane's cclk and pclk pins through the two
# spines, and the lane's layout repairs hold for a spread between them of
# up to 75 ps at SS and 50 ps at FF either way (PSPTX Specification, clock
# structure). The spread of a lane is the larger lead of either pin's early
# arrival over the other's late arrival, with the corner's derates, less
# the difference of late and early arrival at the point that both pins'
# paths share (the driver of the net on the clock muxes' sclk inputs), as
# a timing check removes it. TT has no budget of its own and is reported.
set spread_limits {ss 75 ff 50}
set test_inputs   {u_clocks.u_cclk_mux.u_cell/B1 u_clocks.u_pclk_mux.u_cell/B1}
if {$level eq "psptx" && [string match *shift $mode]} {
    set item clock_tree/$level/$mode/$corner/pin_spread
    set shared_nets {}
    foreach name $test_inputs {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { fail_input $item "no pin $name" }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} { fail_input $item "no net on $name" }
        lappend shared_nets [get_full_name $net]
    }
    if {[llength [lsort -unique $shared_nets]] != 1} {
        fail_input $item "the clock muxes' sclk inputs are on different nets: $shared_nets"
    }
    set drivers [get_pins -quiet -of_objects [get_nets [lindex $shared_nets 0]] -filter "direction == output"]
    if {[llength $drivers] != 1} {
        fail_input $item "no single driver of [lindex $shared_nets 0]"
    }
    set common_late  [get_property $drivers arrival_max_rise]
    set common_early [get_property $drivers arrival_min_rise]
    if {![string is double -strict $common_late] || ![string is double -strict $common_early]} {
        fail_input $item "no clock arrival at [get_full_name $drivers]"
    }
    set common [expr {$common_late - $common_early}]
    info_line $item/common_path [format "%.1f ps at %s" $common [get_full_name $drivers]]
    set lanes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "psptx_lane"} { lappend lanes [$inst getName] }
    }
    if {![llength $lanes]} {
        fail_input $item "no lane instance"
    }
    set worst_spread ""
    set worst_lane   none
    foreach lane [lsort -dictionary $lanes] {
        set times {}
        foreach port {cclk pclk} {
            set pin [get_pins -quiet $lane/$port]
            if {![llength $pin]} {
                fail_input $item "no pin $lane/$port"
            }
            set late  [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} {
                fail_input $item "no clock arrival at $lane/$port"
            }
            dict set times $port [list $early $late]
        }
        lassign [dict get $times cclk] cclk_early cclk_late
        lassign [dict get $times pclk] pclk_early pclk_late
        set spread [expr {max($cclk_late - $pclk_early, $pclk_late - $cclk_early) - $common}]
        info_line $item/$lane \
            [format "%.1f ps (cclk %.1f to %.1f, pclk %.1f to %.1f)" $spread $cclk_early $cclk_late $pclk_early $pclk_late]
        if {$worst_spread eq "" || $spread > $worst_spread} {
            set worst_spread $spread
            set worst_lane $lane
        }
    }
    set figure [format "%.1f ps at %s" $worst_spread $worst_lane]
    if {[dict exists $spread_limits $corner]} {
        set limit [dict get $spread_limits $corner]
        result $item $figure "<= $limit ps" [expr {$worst_spread <= $limit}]
    } else {
        info_line $item $figure
    }
}

set item clock_tree/$level/$mode/$corner/slew
set figure [format "%.1f ps (%d pins)" $worst_slew $tree_count]
if {$slew_limit eq ""} {
    result $item "$figure at $worst_pin" "not applicable, the SDC sets no clock-path limit" 1
} else {
    result $item "$figure at $worst_pin" "<= $slew_limit ps" [expr {$worst_slew <= $slew_limit}]
}
finish
