# ==============================================================================
# scan_swap.tcl
# Swap of plain flops for scan flops
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 3_power

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: the design has no scan_en net"
}

# Each DFFHQN becomes the SDFH of its drive and threshold under the same
# name, so that registers still pair with the RTL. SI stays open until the
# chains are stitched after global placement. The reset synchronizers use
# DFFASRHQN, which has no scan twin, and stay as they are, as do the flops
# of the settings' scan_plain list.
if {![info exists scan_plain]} { set scan_plain {} }
set swapped 0
set names {}
set kept {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} continue
    set plain 0
    foreach pattern $scan_plain {
        if {[string match $pattern [$inst getName]]} { set plain 1 }
    }
    if {$plain} {
        lappend kept [$inst getName]
    } else {
        lappend names [$inst getName]
    }
}

foreach name $names {
    set inst [$block findInst $name]
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] && [$inst getName] ni $kept} { incr left }
}
if {$left} {
    error "scan_swap: $left plain flops are left"
}

global_connect

set out [open $results/scan_swap.txt w]
puts $out "swapped $swapped"
puts $out "kept [llength $kept] [lsort $kept]"
close $out
puts "scan_swap: $swapped flops swapped to SDFH"

write_stage 4_scan_swap
