# ==============================================================================
# scan_order.tcl
# Scan chains put in the order of the clock tree, once the tree is built
# ==============================================================================
# The chains are stitched by location after global placement, before any
# clock tree exists. Two neighbours in such a chain often hang on different
# leaves of the tree, and at the fast corner the shift path between them
# then meets the derated difference of two branches that share only the
# root: on the first routed lane, 6,237 of 6,474 chain links between two
# leaves needed a hold buffer, against 30 of 2,238 links within one leaf.
# Here each run of a chain between its lockup latches is put in the order
# of a depth-first walk of its tree, siblings taken by location, so that
# neighbours share the deepest branch that they can. The chains keep their
# flops, lengths, lockup latches and ports.

# The instance that drives a net, or "" for an input port or an open net.
proc order_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return "" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    return [$driver getInst]
}

# The input through which a clock reaches a cell of the tree: a clock
# gate's CLK, a clock mux's functional leg A1, else the first signal input.
proc order_clock_input {inst} {
    set master [[$inst getMaster] getName]
    switch -glob $master {
        ICG*  { return [$inst findITerm CLK] }
        AO22* { return [$inst findITerm A1] }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return NULL
}

# The cells of the tree from its root down to the net on a clock pin: up
# through buffers, clock gates and muxes to a port or to a divider's flop.
proc order_ancestry {iterm} {
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set inst [order_driver $net]
        if {$inst eq ""} { return $chain }
        set chain [linsert $chain 0 $inst]
        if {[string match DFF* [[$inst getMaster] getName]]} { return $chain }
        set input [order_clock_input $inst]
        if {$input eq "NULL"} { return $chain }
        set net [$input getNet]
    }
    error "scan_order: no root within 64 cells above [[$iterm getInst] getName]"
}

# The scan element that feeds a flop's SI: {flop inst}, {other inst} (a
# lockup latch) or {port ""}, found back through buffers and pairs of
# inverters, which timing repair puts on the flops' outputs.
proc order_source {inst} {
    lassign [order_back [[$inst findITerm SI] getNet] "[$inst getName]/SI"] driver
    if {$driver eq ""} { return [list port ""] }
    if {[string match SDFH* [[$driver getMaster] getName]]} { return [list flop $driver] }
    return [list other $driver]
}

# The first cell behind a net that is neither a buffer nor an inverter,
# with the count of inverters passed; an odd count is an error.
proc order_back {net what} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [order_driver $net]
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inverters
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$depth >= 64} { error "scan_order: no scan source within 64 buffers of $what" }
    if {$inverters % 2} { error "scan_order: $what is fed through an odd number of inverters" }
    return [list $driver $inverters]
}

# Back from a net to the scan flop that feeds it through buffers and
# inverter pairs: {flop load}, where load is the terminal that the run's new
# last flop takes over, or {"" ""} where no flop feeds it. Repair can share
# an inverter of the flop's output between the chain end and the flop's
# logic, and moving that inverter would move the logic too. So the load is
# the one farthest from the chain end whose cells drive nothing else and
# pass an even number of inverters, so that the new flop keeps the polarity.
proc order_exit {net load} {
    set steps {}
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [order_driver $net]
        if {$driver eq ""} { return {"" ""} }
        set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            if {$inverters % 2} { error "scan_order: [$driver getName] feeds a chain end through an odd number of inverters" }
            lappend steps [list $load $sinks 0]
            set chosen ""
            set downstream 0
            foreach step $steps {
                lassign $step step_load step_sinks step_inverter
                if {$downstream % 2 == 0 && $step_load ne ""} { set chosen $step_load }
                if {$step_sinks != 1} break
                incr downstream $step_inverter
            }
            if {$chosen eq ""} { error "scan_order: no load of [$driver getName] leads to its chain end alone" }
            return [list $driver $chosen]
        }
        set inverter [string match INV* $master]
        if {!$inverter && ![regexp {^(BUF|HB)} $master]} {
            return {"" ""}
        }
        lappend steps [list $load $sinks $inverter]
        incr inverters $inverter
        set load [$driver findITerm A]
        set net [$load getNet]
    }
    error "scan_order: no flop within 64 buffers of a chain end"
}

# The walk of a tree held as nested dicts (cell name to subtree, flop name
# to instance): from {x y}, the nearest flop or branch (by the mean place
# of its flops) next, each branch walked whole before the next. Appends the
# flops to ::order_walk and returns the place of the last.
proc order_walk {tree x y} {
    set items {}
    dict for {name sub} $tree {
        if {[order_is_flop $sub]} {
            lassign [$sub getLocation] cx cy
        } else {
            lassign [order_centre $sub] cx cy
        }
        lappend items [list $cx $cy $name $sub]
    }
    while {[llength $items]} {
        set best 0
        set best_distance ""
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $items $best] cx cy name sub
        set items [lreplace $items $best $best]
        if {[order_is_flop $sub]} {
            lappend ::order_walk $sub
            set x $cx
            set y $cy
        } else {
            lassign [order_walk $sub $x $y] x y
        }
    }
    return [list $x $y]
}

# A leaf of the walk's tree is a flop's instance handle, not a dict.
proc order_is_flop {value} {
    string match _*_p_odb__dbInst $value
}

# Mean place of the flops below a branch.
proc order_centre {tree} {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach inst [order_flops $tree] {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
    }
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

proc order_flops {tree} {
    set flops {}
    dict for {name sub} $tree {
        if {[order_is_flop $sub]} {
            lappend flops $sub
        } else {
            lappend flops {*}[order_flops $sub]
        }
    }
    return $flops
}

proc scan_order_by_tree {report_file} {
    set block [ord::get_db_block]

    # Scan flops and their links.
    set flops {}
    set successor {}
    set starts {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend flops $inst
        lassign [order_source $inst] kind source
        if {$kind eq "flop"} {
            if {[dict exists $successor [$source getName]]} {
                error "scan_order: [$source getName] feeds two flops"
            }
            dict set successor [$source getName] $inst
        } else {
            lappend starts $inst
        }
    }

    # The ends of the runs: the lockup latches and the scan outputs. Each is
    # found back through buffers and inverter pairs to the flop that feeds
    # it, and the load on that flop's output that leads there is noted.
    set exit_map {}
    set anchors {}
    foreach inst [$block getInsts] {
        if {[string match scan_lockup_* [$inst getName]]} {
            set iterm [$inst findITerm D]
            lappend anchors [$iterm getNet] $iterm
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend anchors [$bterm getNet] ""
        }
    }
    foreach {net iterm} $anchors {
        lassign [order_exit $net $iterm] driver load
        if {$driver eq ""} continue
        if {$load eq ""} { error "scan_order: [$driver getName] drives a scan output's net itself" }
        dict lappend exit_map [$driver getName] $load
    }

    # Each flop's cells of the tree, root first.
    set ancestry {}
    foreach inst $flops {
        dict set ancestry [$inst getName] [order_ancestry [$inst findITerm CLK]]
    }

    # Runs: from each flop that a port or latch feeds, along its links.
    set runs {}
    set seen 0
    foreach start $starts {
        set run [list $start]
        set name [$start getName]
        while {[dict exists $successor $name]} {
            set next [dict get $successor $name]
            lappend run $next
            set name [$next getName]
        }
        incr seen [llength $run]
        lappend runs $run
    }
    if {$seen != [llength $flops]} {
        error "scan_order: the runs hold $seen of [llength $flops] scan flops"
    }

    set out [open $report_file w]
    puts $out "# Runs of the scan chains between ports and lockup latches, put in the order"
    puts $out "# of the clock tree: links between flops on different leaf nets, and the links'"
    puts $out "# length in um (Manhattan, flop origin to flop origin), before and after."
    puts $out [format "%-8s %8s %8s %8s %10s %10s %s" run flops leaves0 leaves1 length0 length1 last]
    set before_total 0
    set after_total 0
    set length_before_total 0.0
    set length_after_total 0.0
    set run_index 0
    foreach run $runs {
        # Depth first through the run's part of the tree, from the run's
        # old first flop: at each cell of the tree, the nearest branch or
        # flop next.
        set trie [dict create]
        foreach inst $run {
            set path {}
            foreach cell [dict get $ancestry [$inst getName]] { lappend path [$cell getName] }
            lappend path [$inst getName]
            dict set trie {*}$path $inst
        }
        lassign [[lindex $run 0] getLocation] x y
        set ::order_walk {}
        order_walk $trie $x $y
        set ordered $::order_walk
        if {[llength $ordered] != [llength $run]} {
            error "scan_order: the walk of a run gave [llength $ordered] of [llength $run] flops"
        }

        # The run's last flop drives what the old last one drove (the
        # next latch or the scan output's buffer), and must not be a
        # synchronizer's first stage.
        set end [expr {[llength $ordered] - 1}]
        while {$end > 0 && [string match *.stage0* [[lindex $ordered $end] getName]]} {
            set last [lindex $ordered $end]
            set ordered [lreplace $ordered $end $end]
            set ordered [linsert $ordered [expr {$end - 1}] $last]
        }

        set old_first [lindex $run 0]
        set old_last  [lindex $run end]
        set entry_net [[$old_first findITerm SI] getNet]
        set exits [expr {[dict exists $exit_map [$old_last getName]] ? [dict get $exit_map [$old_last getName]] : {}}]
        if {![llength $exits]} {
            error "scan_order: the run ending at [$old_last getName] feeds no latch or scan output"
        }

        set before [order_leaf_links $run]
        set length_before [order_length $run]
        foreach inst $run { [$inst findITerm SI] disconnect }
        set previous ""
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {$previous eq ""} {
                $si connect $entry_net
            } else {
                $si connect [[$previous findITerm QN] getNet]
            }
            set previous $inst
        }
        set new_out [[$previous findITerm QN] getNet]
        foreach iterm $exits {
            $iterm disconnect
            $iterm connect $new_out
        }
        set after [order_leaf_links $ordered]
        set length_after [order_length $ordered]
        incr before_total $before
        incr after_total $after
        set length_before_total [expr {$length_before_total + $length_before}]
        set length_after_total [expr {$length_after_total + $length_after}]
        puts $out [format "%-8d %8d %8d %8d %10.0f %10.0f %s" $run_index [llength $ordered] $before $after \
                       $length_before $length_after [$previous getName]]
        incr run_index
    }
    puts $out [format "%-8s %8d %8d %8d %10.0f %10.0f" total [llength $flops] $before_total $after_total \
                   $length_before_total $length_after_total]
    close $out
    puts [format "scan_order: %d runs of %d flops; links between leaves %d before, %d after; length %.0f um before, %.0f um after" \
              [llength $runs] [llength $flops] $before_total $after_total $length_before_total $length_after_total]
}

# Links of a run between flops whose clock pins are on different nets.
proc order_leaf_links {run} {
    set links 0
    set previous ""
    foreach inst $run {
        set net [[$inst findITerm CLK] getNet]
        if {$previous ne "" && $net ne $previous} { incr links }
        set previous $net
    }
    return $links
}

# Manhattan length of a run's links in um, flop origin to flop origin.
proc order_length {run} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set length 0
    set previous ""
    foreach inst $run {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous px py
            incr length [expr {abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
    return [expr {double($length) / $dbu}]
}
