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

read_design
read_timing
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

# Clocks of every register, gathered once, since a query for each pin
# takes OpenROAD a long time on a large level.
set register_clocks {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock [get_name $clock] -cells] {
        dict lappend register_clocks [get_full_name $cell] [get_name $clock]
    }
}

# Clocks that reach the clock pin of a register or an SRAM. The timer names
# instances without the escapes that the database keeps.
proc pin_clocks {inst} {
    global register_clocks
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $register_clocks $name]} {
        return [lsort -unique [dict get $register_clocks $name]]
    }
    set pin [expr {[string match fakeram* [[$inst getMaster] getName]] ? "clk" : "CLK"}]
    set pins [get_pins -quiet "[$inst getName]/$pin"]
    if {![llength $pins]} { return {} }
    lsort -unique [lmap clock [get_property $pins clocks] { get_name $clock }]
}

# Clocks of the registers and SRAMs that launch into a cell, found by
# walking back through combinational cells. Ports and lane outputs launch
# nothing here.
proc launch_clocks {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    set seen {}
    set clocks {}
    while {[llength $nets] && [dict size $seen] < 64} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock]} {
            if {[string match fakeram* [$master getName]]} { lappend clocks {*}[pin_clocks $source] }
        } elseif {[is_sequential $master]} {
            lappend clocks {*}[pin_clocks $source]
        } else {
            foreach input [$source getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
            }
        }
    }
    lsort -unique $clocks
}

# A register launched on one clock and captured on another is a domain
# crossing (pclk to aclk and back, since cclk and pclk have no hold check).
# Paths from ports are not crossings. The walk back finds every launching register of the cone, also those of
# paths without a hold check, so a candidate is confirmed by the tightest
# hold path through the buffer. The walk keeps the timer's path searches to
# the few candidates.
proc crosses_domains {inst registers} {
    set launch [launch_clocks $inst]
    set candidate 0
    foreach register $registers {
        set capture [pin_clocks $register]
        foreach clock $launch {
            if {$clock ni $capture} { set candidate 1 }
        }
    }
    if {!$candidate} { return 0 }

    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
    set pins [get_pins -quiet $output]
    if {![llength $pins]} { return 0 }
    set worst ""
    foreach path [find_timing_paths -through $pins -path_delay min -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    if {$worst eq ""} { return 0 }
    set start [get_property $worst startpoint]
    if {[llength [get_ports -quiet [get_full_name $start]]]} { return 0 }
    set start_clock [get_property $worst startpoint_clock]
    set end_clock   [get_property $worst endpoint_clock]
    if {$start_clock in {"" NULL} || $end_clock in {"" NULL}} { return 0 }
    expr {[get_name $start_clock] ne [get_name $end_clock]}
}

# ------------------------------------------------------------------------------
# Causes
# ------------------------------------------------------------------------------

# A buffer that serves loads of several kinds takes the first cause in
# this order: macro pin, scan chain, domain crossing, other.
set causes {crossing macro_pin scan_chain other}
foreach cause $causes {
    dict set count $cause 0
    dict set area  $cause 0.0
}

foreach inst $hold_buffers {
    set loads [served_loads $inst]
    set kinds [lmap load $loads { lindex $load 0 }]
    set registers {}
    foreach load $loads {
        if {[lindex $load 0] eq "register"} { lappend registers [lindex $load 2] }
    }
    if {"macro" in $kinds} {
        set cause macro_pin
    } elseif {"scan" in $kinds} {
        set cause scan_chain
    } elseif {[crosses_domains $inst $registers]} {
        set cause crossing
    } else {
        set cause other
    }
    dict incr count $cause
    dict set area $cause [expr {[dict get $area $cause] + [area_of [$inst getMaster]]}]
}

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
set share [expr {100.0 * $hold_area / $cell_area}]
result hold_buffers/$level/area \
    "[format %.2f $share]% ([llength $hold_buffers] cells [format %.1f $hold_area] of [format %.1f $cell_area] um2)" \
    "<= $budget%" [expr {$share <= $budget}]
finish
