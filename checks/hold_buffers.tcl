# ==============================================================================
# hold_buffers.tcl
# Hold buffers of a level by cause, against its budget
# ==============================================================================

source [file join [file dirname [info script]] inputs.tcl]

set level [input CHECK_LEVEL]
set budgets {psptx_lane 8.0 psptx 10.0}
if {![dict exists $budgets $level]} {
    fail_input input/CHECK_LEVEL "unknown level $level"
}
set budget [dict get $budgets $level]

# A built tree puts the port budgets at the mean clock arrival, as at
# sign-off, only with this set before the SDC is read.
if {[input CHECK_CLOCKS propagated] eq "propagated"} { set ::clock_tree_built 1 }
read_design
read_timing

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# The session's own mode comes first, since the first mode named takes the
# place of the default one and drops what that holds. CHECK_OTHER_SDC holds
# NAME:FILE pairs of the other modes that the flow repairs (shift at the
# lane), each timed at the same corner in a scene of its own, so that a
# buffer that only another mode needs is named after that mode.
set own_mode [mode_name]
set other_modes {}
foreach pair [input CHECK_OTHER_SDC] {
    if {![regexp {^([A-Za-z0-9_]+):(.+)$} $pair -> name file]} {
        fail_input input/CHECK_OTHER_SDC "not NAME:FILE: $pair"
    }
    if {$name eq $own_mode || [dict exists $other_modes $name]} {
        fail_input input/CHECK_OTHER_SDC "mode $name named twice"
    }
    dict set other_modes $name [existing CHECK_OTHER_SDC $file]
}
set scene_libs [kit_libs [input CHECK_CORNER ss]]
foreach lib [input CHECK_LIBS none] {
    if {$lib ne "none"} { lappend scene_libs $lib }
}

set_mode $own_mode
dict for {name file} $other_modes { read_sdc -mode $name $file }
define_scene $own_mode -mode $own_mode -liberty $scene_libs
dict for {name file} $other_modes {
    define_scene $name -mode $name -liberty $scene_libs
    if {[input CHECK_CLOCKS propagated] eq "propagated"} {
        set_mode $name
        set_propagated_clock [all_clocks]
    }
}
set_mode $own_mode
read_mode

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# The repair step names each cell that it inserts for hold hold<N> (hold1,
# hold2 and so on). CHECK_HOLD_PATTERN serves a router that names them
# otherwise.
set hold_pattern [input CHECK_HOLD_PATTERN {^hold[0-9]+$}]

proc area_of {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell area counts standard cells only: macros, lanes, taps, fillers and
# decaps are left out.
proc is_logic_cell {master} {
    if {[$master isBlock]} { return 0 }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { return 0 }
    return 1
}

# Delay cells under other names are counted too, so that a change of the
# naming shows instead of a budget met by no buffers at all.
set cell_area 0.0
set hold_buffers {}
set other_delay_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} continue
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[regexp $hold_pattern [$inst getName]]} {
        lappend hold_buffers $inst
    } elseif {[string match HB* [$master getName]]} {
        incr other_delay_cells
    }
}
if {$cell_area <= 0} {
    fail_input hold_buffers/$level/cell_area "no standard cells in the database"
}

# ------------------------------------------------------------------------------
# Loads served by a hold buffer
# ------------------------------------------------------------------------------

proc is_sequential {master} {
    regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]
}

# Loads are found by walking forward through combinational cells, hold
# buffers included, to register, macro and port pins. Each load is
# {kind name}, with the instance after a register: scan, macro, register,
# block (a lane pin) or port.
proc served_loads {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set seen {}
    set loads {}
    while {[llength $nets] && [dict size $seen] < 64} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            set name [$bterm getName]
            lappend loads [list [expr {[string match scan_out* $name] ? "scan" : "port"}] $name]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load   [$iterm getInst]
            set master [$load getMaster]
            set pin    [[$iterm getMTerm] getName]
            set name   "[$load getName]/$pin"
            if {[$master isBlock]} {
                if {[string match fakeram* [$master getName]]} {
                    lappend loads [list macro $name]
                } elseif {[string match scan_* $pin]} {
                    lappend loads [list scan $name]
                } else {
                    lappend loads [list block $name]
                }
            } elseif {[is_sequential $master]} {
                if {$pin in {SI SE} || [string match DLL* [$master getName]]} {
                    lappend loads [list scan $name]
                } else {
                    lappend loads [list register $name $load]
                }
            } else {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $loads
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# A register's clock path back to the root of its tree, through buffers,
# inverters, delay cells and clock gates. The root is the first other cell
# (a clock mux, a divider) or the clock port, so that in shift mode, where
# one clock drives every tree, the trees still tell apart.
proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} { return $iterm }
    }
    return NULL
}

proc clock_chain {inst} {
    global chains
    set key [$inst getName]
    if {[dict exists $chains $key]} { return [dict get $chains $key] }
    set chain {}
    set root ""
    set iterm [clock_pin $inst]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    while {$net ne "NULL" && [llength $chain] < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
            break
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
            set root [$cell getName]
            break
        }
        lappend chain [list [$cell getName] $master]
        set net "NULL"
        foreach input [$cell getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set net [$input getNet] }
        }
    }
    set result [list $root $chain]
    dict set chains $key $result
    return $result
}
set chains {}

proc tree_root {inst} { lindex [clock_chain $inst] 0 }

proc clock_gates {inst} {
    llength [lsearch -all -regexp [lmap stage [lindex [clock_chain $inst] 1] { lindex $stage 1 }] {^ICG}]
}

# The spines' delay elements are named after their clock (pclk_delay<N>).
proc delay_elements {inst} {
    lsort [lsearch -all -inline -regexp [lmap stage [lindex [clock_chain $inst] 1] { lindex $stage 0 }] {_delay[0-9]+$}]
}

# Registers, SRAMs and input ports that launch into a cell, found by
# walking back through combinational cells: {registers ports}.
proc launch_cone {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set seen {}
    set registers {}
    set ports {}
    while {[llength $nets] && [dict size $seen] < 64} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] { lappend ports [$bterm getName] }
            continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock]} {
            if {[string match fakeram* [$master getName]]} { lappend registers $source }
        } elseif {[is_sequential $master]} {
            lappend registers $source
        } else {
            foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    list $registers $ports
}

# ------------------------------------------------------------------------------
# Tightest hold path through a buffer
# ------------------------------------------------------------------------------

# {kind instance}: kind is port, lane or register (an SRAM counts as one).
proc path_end_of {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} { return [list port NULL] }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {[$master isBlock] && ![string match fakeram* [$master getName]]} { return [list lane $inst] }
    return [list register $inst]
}

# The worst min path through the buffer's output over every path group, as
# a dict, or an empty list where no hold check passes the buffer.
proc hold_path {inst scene} {
    global hold_pattern
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    set pins [get_pins -quiet $output]
    if {![llength $pins]} { error "no output pin $output" }
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay min -scenes $scene -group_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    if {$worst eq ""} { return {} }

    # Delay of the path's hold cells, and whether the path passes a lane
    # from pin to pin
    set hold_delay 0.0
    set previous 0.0
    set cells {}
    foreach point [$worst points] {
        set pin     [$point pin]
        set arrival [$point arrival]
        set cell    [get_full_name [get_cells -of_objects $pin]]
        if {[get_property $pin direction] ne "output"} {
            set previous $arrival
        } elseif {[regexp $hold_pattern $cell]} {
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        lappend cells $cell
    }

    set start [path_end_of [$worst startpoint]]
    set end   [path_end_of [$worst endpoint]]
    set through 0
    foreach cell [lrange $cells 1 end-1] {
        set db [sta::sta_to_db_inst [get_cells $cell]]
        if {[[$db getMaster] isBlock] && ![string match fakeram* [[$db getMaster] getName]]} { set through 1 }
    }
    set start_clock [$worst startpoint_clock]
    set end_clock   [$worst endpoint_clock]
    dict create \
        slack      [$worst slack] \
        hold_delay $hold_delay \
        start      $start \
        end        $end \
        through    $through \
        skew       [$worst clk_skew] \
        clocks     [list [expr {$start_clock in {"" NULL} ? "" : [get_name $start_clock]}] \
                         [expr {$end_clock in {"" NULL} ? "" : [get_name $end_clock]}]]
}

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

# The first rule that fits names the cause (Phuket-PSPTX project checks,
# section 4.1).
set causes {macro_pin scan_chain feedthrough output_credit output_budget lane_pin}
foreach name [dict keys $other_modes] { lappend causes ${name}_mode }
lappend causes surplus input_budget crossing clock_gate hub_delay tree_skew short_path
foreach cause $causes {
    dict set count $cause 0
    dict set area  $cause 0.0
}

# Only buffers that met hold without their cells in the own mode are looked
# up in the others.
proc needing_mode {inst} {
    global other_modes
    foreach name [dict keys $other_modes] {
        set path [hold_path $inst $name]
        if {[llength $path] && [dict get $path slack] - [dict get $path hold_delay] < 0} { return $name }
    }
    return ""
}

proc cause_of {inst} {
    global credited_outputs own_mode
    set loads [served_loads $inst]
    set kinds [lmap load $loads { lindex $load 0 }]
    if {"macro" in $kinds} { return macro_pin }
    if {"scan" in $kinds}  { return scan_chain }

    set path [hold_path $inst $own_mode]
    set ::last_path $path

    # Without a timed hold path the cone must cross between trees, as cclk
    # and pclk do in the lane's functional mode, which has no hold check
    # between them, or start at an input that the mode holds by case
    # analysis and the flow's own SDC leaves free (test_mode in the lane).
    if {![llength $path]} {
        lassign [launch_cone $inst] registers ports
        set launch [lsort -unique [lmap register $registers { tree_root $register }]]
        set capture {}
        foreach load $loads {
            if {[lindex $load 0] eq "register"} { lappend capture [tree_root [lindex $load 2]] }
        }
        foreach root $launch {
            if {$root ne "" && [llength $capture] && $root ni $capture} { return crossing }
        }
        if {[llength $ports] && [llength $capture]} { return input_budget }
        error "no hold path, and its cone neither crosses trees nor starts at a port"
    }

    lassign [dict get $path start] start_kind start_inst
    lassign [dict get $path end]   end_kind end_inst
    lassign [dict get $path clocks] start_clock end_clock
    set met_without [expr {[dict get $path slack] - [dict get $path hold_delay] >= 0}]

    if {[dict get $path through] || ($start_kind eq "port" && $end_kind eq "port")} { return feedthrough }
    if {$end_kind eq "port" && !$met_without} { return output_budget }
    if {$end_kind eq "port" && $credited_outputs} { return output_credit }
    if {$start_kind eq "lane" || $end_kind eq "lane"} { return lane_pin }
    if {$met_without} {
        set mode [needing_mode $inst]
        return [expr {$mode eq "" ? "surplus" : "${mode}_mode"}]
    }
    if {$start_kind eq "port"} { return input_budget }
    if {$start_clock ne $end_clock || [tree_root $start_inst] ne [tree_root $end_inst]} { return crossing }
    if {[clock_gates $end_inst] > [clock_gates $start_inst]} { return clock_gate }
    if {[delay_elements $end_inst] ne [delay_elements $start_inst]} { return hub_delay }
    if {[dict get $path skew] < 0} { return tree_skew }
    return short_path
}

# Only the top's flow adds the strip's lead and a hold credit to its outputs.
set credited_outputs [expr {$level eq "psptx"}]

# CHECK_HOLD_LIST names a file for each buffer's cause, with the worst hold
# slack through it and the delay of that path's hold cells (ps), or "-" for
# a cause that needs no path, so that sessions of other modes and corners
# can be compared buffer by buffer.
set list_file [input CHECK_HOLD_LIST none]
if {$list_file ne "none"} {
    set list_channel [open $list_file w]
    puts $list_channel "# buffer cause slack_ps hold_delay_ps; [mode_name] at [input CHECK_CORNER ss]"
}
set unread 0
foreach inst $hold_buffers {
    set ::last_path {}
    if {[catch {cause_of $inst} cause]} {
        incr unread
        if {$unread <= 5} { puts "hold_buffers/$level: [$inst getName]: $cause" }
        continue
    }
    dict incr count $cause
    dict set area $cause [expr {[dict get $area $cause] + [area_of [$inst getMaster]]}]
    if {$list_file ne "none"} {
        if {[llength $::last_path]} {
            # The timer's path objects give seconds.
            puts $list_channel [format "%s %s %.2f %.2f" [$inst getName] $cause \
                [expr {[dict get $::last_path slack] * 1e12}] [expr {[dict get $::last_path hold_delay] * 1e12}]]
        } else {
            puts $list_channel "[$inst getName] $cause - -"
        }
    }
}
if {$list_file ne "none"} { close $list_channel }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set hold_area 0.0
foreach cause $causes {
    set hold_area [expr {$hold_area + [dict get $area $cause]}]
    info_line hold_buffers/$level/$cause \
        "[dict get $count $cause] cells [format %.2f [dict get $area $cause]] um2"
}
info_line hold_buffers/$level/unnamed_delay_cells "$other_delay_cells HB cells"
result hold_buffers/$level/causes "[expr {[llength $hold_buffers] - $unread}] of [llength $hold_buffers] named" \
    "every buffer" [expr {$unread == 0 && [llength $hold_buffers] > 0}]
set total_area 0.0
foreach inst $hold_buffers { set total_area [expr {$total_area + [area_of [$inst getMaster]]}] }
set share [expr {100.0 * $total_area / $cell_area}]
result hold_buffers/$level/area \
    "[format %.2f $share]% ([llength $hold_buffers] cells [format %.1f $total_area] of [format %.1f $cell_area] um2)" \
    "<= $budget%" [expr {$share <= $budget}]
finish
