# ==============================================================================
# scan_stitch.tcl
# Scan chains by location, lockup latches, scan_en tree
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

read_stage 5_global_place

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock tree of each scan flop
# ------------------------------------------------------------------------------

# A flop's tree is found by walking back from its clock pin through clock
# gates (CLK), clock muxes (functional leg A1) and buffers to an input port,
# or to the divider flop, whose tree is aclk.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            DFF*       { return aclk }
            ICG*       { set net [[$inst findITerm CLK] getNet] }
            AO22*      { set net [[$inst findITerm A1] getNet] }
            default {
                set next NULL
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} { set next [$input getNet]; break }
                }
                set net $next
            }
        }
    }
    return none
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {$x / 1000.0}] [expr {$y / 1000.0}]
}

# Serpentine order: bands of 32 rows, from the edge that holds the scan
# pins (scan_first_band), alternately west to east and east to west.
proc serpentine {insts} {
    global scan_first_band
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set band [expr {int($y / 8.64)}]
        if {$scan_first_band eq "north"} { set band [expr {1000 - $band}] }
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set keyed [lsort -index 2 $keyed]
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed { lindex $item 3 }]
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root ni {cclk pclk aclk}} {
        error "scan_stitch: [$inst getName] has no known clock tree ($root)"
    }
    dict lappend domains $root $inst
}

# Every chain takes its share of each tree's flops in the same order (lane:
# cclk then pclk, top: aclk then pclk), so that it changes tree once and its
# last flop, which drives scan_out, is on the pclk tree of the edge.
set order [expr {$level eq "psptx_lane" ? {cclk pclk} : {aclk pclk}}]
set tree {}
set chain_members {}
for {set chain 0} {$chain < $scan_chains} {incr chain} { dict set chain_members $chain {} }
foreach root $order {
    if {![dict exists $domains $root]} continue
    set ordered [serpentine [dict get $domains $root]]
    set share [expr {([llength $ordered] + $scan_chains - 1) / $scan_chains}]
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set part [lrange $ordered [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
        dict set chain_members $chain [concat [dict get $chain_members $chain] $part]
    }
    foreach inst $ordered { dict set tree [$inst getName] $root }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Removes a cell that drives nothing, and then its drivers that are left
# without loads.
proc prune {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
            lappend outputs $net
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs { odb::dbNet_destroy $net }
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { prune [$driver getInst] }
    }
}

proc place_beside {inst other} {
    lassign [$other getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set total [dict size $tree]
set lockups 0
set report [open $results/scan_chains.txt w]
puts $report [format "%-6s %8s %8s %-8s %s" chain flops lockups trees last]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members [dict get $chain_members $chain]
    if {![llength $members]} {
        error "scan_stitch: chain $chain has no flops"
    }

    # A chain must not end on a synchronizer's first stage: move such a
    # flop back until the end is another flop.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match *.stage0* [[lindex $members $end] getName]]} {
        set last [lindex $members $end]
        set members [lreplace $members $end $end]
        set members [linsert $members [expr {$end - 1}] $last]
    }
    if {[string match *.stage0* [[lindex $members end] getName]]} {
        error "scan_stitch: chain $chain ends on a synchronizer's first stage"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_stitch: the ports of chain $chain are missing"
    }
    set source_net [$scan_in getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $source_net
    }

    # A lockup latch, open while its clock is low and clocked by the tree
    # that launches, passes data where the chain changes tree.
    set previous ""
    set trees {}
    set chain_lockups 0
    foreach inst $members {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { $si disconnect }
        set root [dict get $tree [$inst getName]]
        if {$root ni $trees} { lappend trees $root }
        if {$previous eq ""} {
            $si connect $source_net
        } elseif {[dict get $tree [$previous getName]] ne $root} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_cell] "scan_lockup_$chain\_$chain_lockups"]
            set latch_net [odb::dbNet_create $block "scan_lockup_$chain\_$chain_lockups"]
            [$latch findITerm D] connect [output_net $previous QN]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_net
            $si connect $latch_net
            place_beside $latch $inst
            incr chain_lockups
        } else {
            $si connect [output_net $previous QN]
        }
        set previous $inst
    }

    # scan_out is tied low in the RTL: its tie and port buffer go, and a
    # buffer behind the last flop drives the port.
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        prune $driver
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_cell] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect [output_net $previous QN]
    [$buffer findITerm Y] connect $out_net
    place_beside $buffer $previous

    incr lockups $chain_lockups
    puts $report [format "%-6d %8d %8d %-8s %s" $chain [llength $members] $chain_lockups [join $trees ,] [$previous getName]]
}

# ------------------------------------------------------------------------------
# Lane chains to the top's ports
# ------------------------------------------------------------------------------

# Lane L's chains come out on the top's scan_out[2 + 2L] and [3 + 2L]. The
# RTL ties those ports low and leaves the lanes' scan_out open, so a buffer
# beside each lane pin now drives the port in place of the tie.
set lane_chains 0
foreach inst [$block getInsts] {
    if {![$inst isBlock] || ![regexp {^u_lane(\d+)$} [$inst getName] -> lane]} continue
    for {set chain 0} {$chain < 2} {incr chain} {
        set port_index [expr {2 + 2 * $lane + $chain}]
        set scan_out [$block findBTerm "scan_out\[$port_index\]"]
        set lane_pin [$inst findITerm "scan_out\[$chain\]"]
        if {$scan_out eq "NULL" || $lane_pin eq "NULL"} {
            error "scan_stitch: no scan_out\[$port_index\] port or no scan_out\[$chain\] on [$inst getName]"
        }
        set lane_net [$lane_pin getNet]
        if {$lane_net eq "NULL"} {
            set lane_net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
            $lane_pin connect $lane_net
        }
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            set driver [$iterm getInst]
            $iterm disconnect
            prune $driver
        }
        set buffer [odb::dbInst_create $block [$db findMaster $scan_out_cell] "scan_out_buffer_$port_index"]
        [$buffer findITerm A] connect $lane_net
        [$buffer findITerm Y] connect $out_net
        lassign [$inst getLocation] x y
        lassign [[$inst getMaster] getHeight] height
        $buffer setLocation [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + $height + 1080}]
        $buffer setPlacementStatus PLACED
        puts $report [format "%-6d %8s %8s %-8s %s" $port_index lane - - "[$inst getName] chain $chain"]
        incr lane_chains
    }
}
close $report

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# scan_en gets a buffer tree of its own: loads in serpentine order are
# grouped by scan_en_fanout under one buffer at their centre, level by
# level, until the port drives no more than one group.
set scan_enable [$block findNet scan_en]
set loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
}

proc iterm_insts {iterms} { lmap iterm $iterms { $iterm getInst } }

set level_index 0
set buffers 0
while {[llength $loads] > $scan_en_fanout} {
    set by_inst {}
    foreach iterm $loads { dict set by_inst [[$iterm getInst] getName] $iterm }
    set ordered [lmap inst [serpentine [iterm_insts $loads]] { dict get $by_inst [$inst getName] }]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $scan_en_fanout} {
        set group [lrange $ordered $first [expr {$first + $scan_en_fanout - 1}]]
        set name "scan_en_buffer_${level_index}_[llength $next]"
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] $name]
        set net [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr buffers
    }
    set loads $next
    incr level_index
}

# Tree as it stands: buffers behind the port (this stage's or those of
# the timing repair in global placement) and the largest fanout of a net.
proc tree_of {net} {
    set buffers 0
    set widest 0
    set leaves 0
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                incr leaves
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    list $buffers $widest $leaves
}
lassign [tree_of $scan_enable] tree_buffers tree_fanout tree_leaves

global_connect

set out [open $results/scan_summary.txt w]
puts $out "flops $total"
puts $out "chains $scan_chains"
puts $out "lockups $lockups"
puts $out "lane_chains $lane_chains"
puts $out "scan_en_buffers $buffers"
puts $out "scan_en_levels $level_index"
puts $out "scan_en_tree_buffers $tree_buffers"
puts $out "scan_en_tree_fanout $tree_fanout"
puts $out "scan_en_tree_leaves $tree_leaves"
close $out
puts "scan_stitch: $total flops in $scan_chains chains, $lockups lockup latches, scan_en tree of $tree_buffers buffers to $tree_leaves pins, fanout $tree_fanout at most"

write_stage 6_scan_stitch
