# ==============================================================================
# detail_place.tcl
# Placement with the chains, repair and legalization
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 6_scan_stitch

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# At a level that the top places in a row, every port meets a buffer at its
# pin: an input pin then loads the neighbour with one buffer input, not with
# the wire across the lane, and an output pin is driven by a known buffer,
# as the lane's port environment assumes. A feedthrough has two: its input's
# buffer drives the wire across the lane to the output's buffer, and the
# buffers that synthesis and the first placement put between the two ports
# are taken out. The buffers stand at their pins, just inside the core, and
# keep their place; the input buffers also keep their cell. A feedthrough's
# output buffer is left free, so that hold repair can pad the wire ahead of
# it. This is done ahead of the incremental placement, whose timing-driven
# buffering would hide a feedthrough behind a new buffer.
# The repair commands keep a buffer between two ports, so a feedthrough's
# output pin is moved onto its input buffer's net by hand, and the chain of
# buffers between them is taken out.
set ::removed_buffers 0
proc remove_chain {feedthrough} {
    set block [ord::get_db_block]
    lassign $feedthrough name net_name chain
    [$block findBTerm $name] connect [$block findNet $net_name]
    foreach buffer $chain {
        set inst [$block findInst $buffer]
        set out  [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$out getITerms]] && ![llength [$out getBTerms]]} { odb::dbNet_destroy $out }
        incr ::removed_buffers
    }
}

proc net_driver_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return ""
}

if {[info exists port_in_cell]} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set core  [$block getCoreArea]
    set inset [expr {round(0.5 * $dbu)}]
    set added 0
    # Inputs first, so that a feedthrough's output pin is seen to hang on an
    # input's buffer.
    set bterms [lsort -command {apply {{a b} {
        expr {([$a getIoType] eq "INPUT" ? 0 : 1) - ([$b getIoType] eq "INPUT" ? 0 : 1)}}}} [$block getBTerms]]
    foreach bterm $bterms {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {$name in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        if {[$bterm getIoType] eq "OUTPUT"} {
            # A feedthrough's output hangs on the input's buffer, directly or
            # through a chain of single buffers that synthesis and the first
            # placement put between the two ports, which is taken out.
            set chain {}
            set driver [net_driver_name $net]
            set from $net
            while {![string match port_in* $driver]} {
                set inst [$block findInst $driver]
                if {$inst eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
                # The port's net holds the buffer and the pin alone, a net
                # inside the chain the two buffers alone.
                set first [expr {![llength $chain]}]
                if {[llength [$from getITerms]] != 2 - $first || [llength [$from getBTerms]] != $first} break
                lappend chain $driver
                set from   [[$inst findITerm A] getNet]
                set driver [net_driver_name $from]
            }
            if {[string match port_in* $driver]} {
                lappend feedthroughs [list $name [$from getName] $chain]
            }
            if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
        }
        # Place just inside the core beside the pin's middle.
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - 2 * $inset)}]
        set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffer [insert_buffer -buffer_cell $port_in_cell -net [$net getName] -location $location \
                            -buffer_name port_in -net_name port_in_net]
            set_dont_touch $buffer
        } else {
            set free [expr {[info exists feedthroughs] && [lindex $feedthroughs end 0] eq $name}]
            if {$free} { remove_chain [lindex $feedthroughs end] }
            set buffer [insert_buffer -buffer_cell $port_out_cell -location $location \
                            -load_pins [list [sta::get_port_pin [get_ports $name]]] \
                            -buffer_name port_out -net_name port_out_net]
            if {!$free} { set_dont_touch $buffer }
        }
        incr added
    }
    puts "detail_place: $added port buffers at their pins"
    puts "detail_place: $::removed_buffers feedthrough buffers of synthesis taken out"
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match port_in* [$inst getName]] || [string match port_out* [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The lockup latches, scan_out buffers and scan_en tree stand where the
# stitch put them; an incremental pass places them among the rest.
global_placement -incremental -timing_driven -routability_driven -density $place_density

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
check_placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints $results/detail_place_constraints.txt
report_clock_slacks $results/detail_place_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/detail_place_paths.txt
report_tns > $results/detail_place_tns.txt
report_design_area > $results/detail_place_area.txt
flow_hook placement_reports

# Threshold mix: SLVT cells may be at most 35% of the level's cells (taps,
# SRAMs and lanes aside).
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [$inst isBlock]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> tag]} { dict incr counts $tag }
    incr total
}
set out [open $results/detail_place_cells.txt w]
dict for {tag count} $counts {
    puts $out [format "%-4s %8d %6.1f%%" $tag $count [expr {100.0 * $count / $total}]]
}
puts $out [format "%-4s %8d" all $total]
close $out
if {[dict get $counts SL] > 0.35 * $total} {
    error "detail_place: SLVT cells are over 35% of $total"
}

write_stage 7_detail_place
write_def $results/placed.def
