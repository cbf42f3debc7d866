# ==============================================================================
# spines.tcl
# The top's planned clock tree: lane spines in the south band, hub trees
# delayed to the lanes' arrival, and the SRAM clock pins on the register tree
# ==============================================================================
# The clock structure section of the specification gives the plan: a spine
# from the clock muxes at the band's west end to the middle of the lane row
# and a balanced binary tree along the band to the eight lanes for cclk and
# pclk, routes of matched repeaters from the clock pins to the muxes, the hub's pclk
# tree and the aclk tree delayed to the lanes' arrival, and the SRAM clock
# pins joined to the register tree once it is built. The tree builder would
# take the lanes and SRAMs as sinks of one tree with the hub's registers, so
# their clock pins leave the nets while it runs.

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Instance terminals {iterm ...} of the named pins of the instances whose
# master matches the pattern.
proc clock_iterms {master_pattern pin_names} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        foreach name $pin_names {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend found $iterm }
        }
    }
    return $found
}

# Disconnects the terminals and returns {iterm net_name ...}.
proc detach_iterms {iterms} {
    set detached {}
    foreach iterm $iterms {
        lappend detached $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
    return $detached
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Middle of a terminal's shapes, in microns.
proc iterm_xy {iterm} {
    set dbu [[ord::get_db_block] getDefUnits]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "spines: [iterm_name $iterm] has no shape" }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Spines
# ------------------------------------------------------------------------------

# One spine buffer that drives the given load pins, at {x y} in microns;
# returns its input pin.
proc spine_buffer {loads x y prefix} {
    global spine_buffer_cell
    set inst [insert_buffer -buffer_cell $spine_buffer_cell -load_pins $loads \
                  -location [list $x $y] -buffer_name $prefix -net_name ${prefix}_net]
    set name [get_full_name $inst]
    lappend ::spine_instances $name
    return [get_pins $name/A]
}

# Repeaters from a load at x_from toward x_to: count of them at even steps,
# the first nearest the load; returns the input pin of the last.
proc spine_repeaters {pin x_from x_to y count prefix} {
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$x_from + ($x_to - $x_from) * $k / ($count + 1.0)}]
        set pin [spine_buffer [list $pin] $x $y $prefix]
    }
    return $pin
}

# Builds the spine of one clock to the lane pins {iterm ...}, which stand on
# the root net. Pairs of neighbours are joined at their middle, level by
# level, with the same repeaters on both branches of a pair, so that every
# lane pin sees the same stages and wire; a trunk of repeaters then runs west
# along the band to the root net's driver at {x_root y_root}.
proc build_spine {clock lane_iterms x_root y_root y} {
    global spine_step
    set items {}
    foreach iterm $lane_iterms {
        lassign [iterm_xy $iterm] x
        lappend items [list [get_pins [iterm_name $iterm]] $x]
    }
    set items [lsort -real -index 1 $items]
    if {[llength $items] & ([llength $items] - 1)} {
        error "spines: $clock reaches [llength $items] lanes, not a power of two"
    }
    set level 0
    while {[llength $items] > 1} {
        set next {}
        foreach {a b} $items {
            lassign $a pin_a x_a
            lassign $b pin_b x_b
            set middle [expr {($x_a + $x_b) / 2.0}]
            set count  [expr {int(ceil(($x_b - $x_a) / 2.0 / $spine_step)) - 1}]
            set pin_a [spine_repeaters $pin_a $x_a $middle $y $count ${clock}_spine_l${level}]
            set pin_b [spine_repeaters $pin_b $x_b $middle $y $count ${clock}_spine_l${level}]
            lappend next [list [spine_buffer [list $pin_a $pin_b] $middle $y ${clock}_spine_l${level}] $middle]
        }
        set items $next
        incr level
    }
    lassign [lindex $items 0] pin x
    set count [expr {max(0, int(ceil(abs($x - $x_root) / $spine_step)) - 1)}]
    set pin [spine_repeaters $pin $x $x_root $y $count ${clock}_spine_trunk]
    # The trunk starts beside the root's driver, which then drives no wire.
    return [spine_buffer [list $pin] $x_root $y_root ${clock}_spine_trunk]
}

# Rows of the band under the lanes, outside their halo: {low high} in
# microns.
proc band_rows {} {
    global spine_master macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set low 1e9
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $spine_master} continue
        set low [expr {min($low, [[$inst getBBox] yMin])}]
    }
    set core_low [[$block getCoreArea] yMin]
    if {$low - $core_low < $macro_halo * $dbu + [[[lindex [$block getRows] 0] getSite] getHeight]} {
        error "spines: no band rows under the lanes"
    }
    return [list [expr {double($core_low) / $dbu}] [expr {double($low) / $dbu - $macro_halo}]]
}

# x of the clock muxes in microns: at the band's west end, in the channel
# west of lane 0, or beside the clock pins, which stand level with the band.
proc clock_root_x {} {
    global clock_root_site hub_width channel
    switch $clock_root_site {
        band    { return [expr {$hub_width + $channel / 2.0}] }
        pins    { return [expr {double([[[ord::get_db_block] getCoreArea] xMin]) / [[ord::get_db_block] getDefUnits] + 1.0}] }
        default { error "spines: clock_root_site is $clock_root_site, not band or pins" }
    }
}

# Moves the cells at the root of the clocks to their site, in the band's
# rows, so that the spines start on the band's line.
proc place_clock_roots {patterns} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    lassign [band_rows] low high
    set x [expr {round([clock_root_x] * $dbu)}]
    set y [expr {round(($low + $high) / 2.0 * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $inst setLocation $x $y
                incr moved
                break
            }
        }
    }
    if {!$moved} { error "spines: no clock root cell matches $patterns" }
    puts [format "spines: %d clock root cells moved to %.3f %.3f um" $moved [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Clock pin routes
# ------------------------------------------------------------------------------

# Repeaters on the port's net from the load pins back to the port, at even
# steps of at most spine_step and at the port's height, so that every clock
# pin's route to the muxes has the same stages and wire; at least the given
# count, the last of them beside the port. A repeater beside the port on
# every route cost 21.6 ps of the lanes' pclk arrival at SS in run T17.
proc route_from_port {port load_names least prefix} {
    global spine_step
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x_port [expr {double([[$block getCoreArea] xMin]) / $dbu + 1.0}]
    set y_port [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x_load [clock_root_x]
    set count [expr {max(0, int(ceil(($x_load - $x_port) / $spine_step)) - 1)}]
    set steps [expr {$count + 1}]
    if {$count < $least} {
        set count $least
        set steps $least
    }
    set loads [lmap name $load_names { get_pins $name }]
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {$x_load + ($x_port - $x_load) * $k / double($steps)}]
        set inst [insert_buffer -buffer_cell $::spine_buffer_cell -load_pins $loads \
                      -location [list $x $y_port] -buffer_name $prefix -net_name ${prefix}_net]
        lappend ::spine_instances [get_full_name $inst]
        set loads [list [get_pins [get_full_name $inst]/A]]
    }
    puts [format "spines: %s reaches %s through %d repeaters from %.1f um" $port [join $load_names " "] $count $y_port]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Mean of early and late arrival of the clock's rising edge at a pin, in the
# named scene.
proc clock_pin_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "spines: no arrival of $clock at [get_full_name $pin] in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean arrival at the lanes' registers: at the lane clock pins plus the
# lane's own mean insertion, which its views' run wrote down.
proc lane_arrival {clock iterms scene lane_insertion} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [clock_pin_arrival [get_pins [iterm_name $iterm]] $clock $scene]}]
    }
    return [expr {$sum / [llength $iterms] + $lane_insertion}]
}

# The lane's mean insertion of each clock at one corner, from the file that
# the view of that corner was written with.
proc read_lane_insertion {file} {
    set values {}
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[string trim $line] eq "" || [string match "#*" $line]} continue
        if {[scan $line "%s %f" clock value] != 2} { error "spines: unreadable line '$line' in $file" }
        dict set values $clock $value
    }
    close $in
    return $values
}

# ------------------------------------------------------------------------------
# Delays
# ------------------------------------------------------------------------------

# Puts count delay buffers of the named cell between the driver of a net
# and some of its loads: the loads named in pins (-only), or all but those
# (-exclude). The buffers stand beside the driver, or with a reach (um)
# alternately there and that far east of it, or west where east would leave
# the hub, so that each drives a wire of that length; at a given place, or
# in a given row (y in um) at the driver's x. Returns the new instances'
# names.
proc insert_delay {net_name count how pins prefix cell {reach 0} {at {}} {row {}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set names {}
    for {set k 0} {$k < $count} {incr k} {
        set net [$block findNet $net_name]
        set loads {}
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            set name [iterm_name $iterm]
            if {($how eq "-only") != ($name in $pins)} continue
            lappend loads [get_pins $name]
        }
        if {$driver ne ""} {
            set xy [iterm_xy $driver]
        } elseif {[llength [$net getBTerms]]} {
            # A port drives the net: the buffers stand at its pin.
            set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
            set xy [list [expr {(max([$box xMin], [$core xMin]) + $dbu) / double($dbu)}] \
                         [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        } else {
            error "spines: $net_name has no driver"
        }
        if {![llength $loads]} { error "spines: $net_name has no loads to delay" }
        if {[llength $at]} { set xy $at }
        if {$row ne ""} { lset xy 1 $row }
        # Every other buffer of a prefix stands at the far end.
        if {$reach > 0} {
            set placed [expr {[dict exists $::delay_counts $prefix] ? [dict get $::delay_counts $prefix] : 0}]
            if {$placed % 2 == 0} {
                lassign $xy x y
                set x [expr {$x + $reach > $::hub_width ? max($x - $reach, [$core xMin] / double($dbu) + 2.0) : $x + $reach}]
                set xy [list $x $y]
            }
        }
        dict incr ::delay_counts $prefix
        set inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $xy \
                      -buffer_name $prefix -net_name ${prefix}_net]
        set name [get_full_name $inst]
        lappend names $name
        # The next buffer goes between the driver and this one.
        if {$how eq "-only"} { set pins [list $name/A] }
    }
    return $names
}

# The net that drives a terminal.
proc iterm_net_name {iterm} {
    return [[$iterm getNet] getName]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Joins each detached SRAM clock pin to the net of the nearest buffer of its
# clock's tree that drives registers, so that the SRAM is clocked with the
# registers around it.
proc join_register_tree {detached} {
    set leaves [register_leaves]
    foreach {iterm root} $detached {
        lassign [iterm_xy $iterm] x y
        lassign [nearest_leaf $leaves $x $y $root] best best_distance
        if {$best eq ""} { error "spines: no register tree leaf of $root for [iterm_name $iterm]" }
        # The SRAM's clock pin would slow the leaf's edges at its registers,
        # so it gets a buffer of the leaf's own cell, driven from the net
        # ahead of the leaf: it is clocked with the leaf's registers.
        set leaf_driver [net_driver_inst $best]
        set parent [[$leaf_driver findITerm A] getNet]
        $iterm connect $parent
        insert_buffer -buffer_cell [[$leaf_driver getMaster] getName] -load_pins [list [get_pins [iterm_name $iterm]]] \
            -location [list $x $y] -buffer_name clkbuf_sram -net_name clknet_sram
        puts "spines: [iterm_name $iterm] gets its own buffer beside [$leaf_driver getName], [format %.1f $best_distance] um away"
    }
}

# Leaves of the built trees: {net {x y} ...} for each net that a tree
# buffer drives and that reaches a register's clock pin.
proc register_leaves {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
        set driver ""
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; continue }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
        }
        if {$driver eq "" || !$registers} continue
        if {![string match clkbuf* [[$driver getInst] getName]]} continue
        lappend leaves $net [iterm_xy $driver]
    }
    return $leaves
}

# The leaf of the named root's tree nearest to {x y}: {net distance}.
proc nearest_leaf {leaves x y root} {
    set best ""
    set best_distance 1e9
    foreach {net xy} $leaves {
        lassign $xy lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance && [leaf_of_root $net $root]} {
            set best $net
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "spines: [$net getName] has no driver"
}

# A forwarded clock leaves from its tree: the port gets a buffer of the
# leaf's cell, driven from the net ahead of the leaf of the root's tree
# nearest to the port, so that the clock at the port keeps in phase with
# the registers of that tree at every corner. From the root itself the port
# would run ahead of them by the whole tree.
proc forward_from_tree {port root_inst} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set bterm [$block findBTerm $port]
    set root [iterm_net_name [[$block findInst $root_inst] findITerm Y]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {(max([$box xMin], [$core xMin]) + $dbu) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu) / double($dbu)}]
    lassign [nearest_leaf [register_leaves] $x $y $root] leaf distance
    if {$leaf eq ""} { error "spines: no leaf of $root for $port" }
    set leaf_driver [net_driver_inst $leaf]
    set parent [[$leaf_driver findITerm A] getNet]
    # The root's net bore the port's name; it keeps its tree under a name
    # of its own, and the port's new net takes the port's name, as the
    # netlist writer joins a port with the net of its name.
    set old [$bterm getNet]
    $bterm disconnect
    if {[$old getName] eq $port} { $old rename ${port}_root }
    set net [odb::dbNet_create $block $port]
    $net setSigType CLOCK
    $bterm connect $net
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] ${port}_forward_buffer]
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "spines: $port leaves the tree of $root beside [$leaf_driver getName], [format %.1f $distance] um from the port"
}

# Whether a net lies in the tree that grows from the named root net.
proc leaf_of_root {net root} {
    set block [ord::get_db_block]
    set seen 0
    while {$seen < 64} {
        if {[$net getName] eq $root} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
                [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"} {
                set input $iterm
                break
            }
        }
        if {$input eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        set net [$input getNet]
        incr seen
    }
    return 0
}

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

# Delays the trees that grow from root_net, all its loads but the excluded
# pins, by the hub's delay elements, until the clock's mean arrival at the
# registers comes within half a unit of the targets, on the mean over the
# scenes of targets {scene target ...}. With a reach, a unit is a pair of
# elements, out and back, so that the delay grows with each unit. Each round
# adds one unit and measures what it gave. A round that added as many units
# as the last measure fitted overshot aclk by 170 ps in run T14: its first
# unit gave 32 ps and each later one 73 ps.
proc delay_trees {clock root_net exclude targets} {
    global delay_step delay_buffer_cell delay_reach
    set unit [expr {$delay_reach > 0 ? 2 : 1}]
    set steps {}
    foreach {scene target} $targets { dict set steps $scene [expr {$delay_step * $unit}] }
    set total 0
    balance_parasitics
    set now [delay_arrivals $clock $targets]
    for {set round 0} {$round < 8} {incr round} {
        set gap  [delay_mean_gap $targets $now]
        set step [delay_mean $steps]
        puts [format "spines: %s registers %s against %s, %d delay elements so far" \
                  $clock [delay_figures $now] [delay_figures $targets] $total]
        if {$gap < $step / 2.0} break
        set count 1
        insert_delay $root_net [expr {$count * $unit}] -exclude $exclude ${clock}_delay $delay_buffer_cell $delay_reach {} $::delay_row
        incr total [expr {$count * $unit}]
        balance_parasitics
        set before $now
        set now [delay_arrivals $clock $targets]
        foreach {scene target} $targets {
            set measured [expr {([dict get $now $scene] - [dict get $before $scene]) / $count}]
            if {$measured < 2.0} {
                error "spines: a delay unit of $clock gave [format %.1f $measured] ps in $scene"
            }
            dict set steps $scene $measured
        }
    }
    puts [format "spines: %s delayed by %d elements of %s, each unit %s" $clock $total $delay_buffer_cell [delay_figures $steps]]

    # A unit is coarse: the rest is trimmed by buffers of test_delay_cell
    # beside the root, one at a time, while a buffer's delay would leave
    # less than the rest.
    global test_delay_cell
    set trim 0
    set trim_step $delay_step
    for {set round 0} {$round < 6} {incr round} {
        set gap [delay_mean_gap $targets $now]
        if {$gap < $trim_step / 2.0} break
        insert_delay $root_net 1 -exclude $exclude ${clock}_trim $test_delay_cell 0 {} $::delay_row
        incr trim
        balance_parasitics
        set before $now
        set now [delay_arrivals $clock $targets]
        set trim_step [expr {max(2.0, [delay_mean_gap $targets $before] - [delay_mean_gap $targets $now])}]
    }
    puts [format "spines: %s trimmed by %d buffers of %s to %s against %s" $clock $trim $test_delay_cell \
              [delay_figures $now] [delay_figures $targets]]
    return $total
}

# Mean arrival of a clock at its registers in each scene of {scene target ...}.
proc delay_arrivals {clock targets} {
    set arrivals {}
    foreach {scene target} $targets { dict set arrivals $scene [mean_clock_arrival $clock $scene] }
    return $arrivals
}

proc delay_mean_gap {targets now} {
    set sum 0.0
    foreach {scene target} $targets { set sum [expr {$sum + $target - [dict get $now $scene]}] }
    return [expr {$sum / ([llength $targets] / 2)}]
}

proc delay_mean {values} {
    set sum 0.0
    foreach {key value} $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / ([llength $values] / 2)}]
}

proc delay_figures {values} {
    join [lmap {key value} $values { format "%s %.1f ps" $key $value }] ", "
}

# Parasitics for the balance: from a global route of the whole design. On
# the routed top of 2026-12-26 (run T5), the hub's registers came after the
# spine's lane pins by 158 ps at SS and 40 ps at FF with extracted wires;
# the placement's estimate made that 188 and 71 ps, the global route's 171
# and 54 ps. The stage routes again later.
proc balance_parasitics {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route
    estimate_parasitics -global_routing
}

# Delays a spine at its trunk's input until the lanes' mean arrival comes
# within half a buffer of the target, in the same way.
proc delay_spine {clock root_net trunk_pin lane_iterms lane_insertion target scene} {
    global delay_step
    set step $delay_step
    set total 0
    estimate_parasitics -placement
    set now [lane_arrival $clock $lane_iterms $scene $lane_insertion]
    for {set round 0} {$round < 6} {incr round} {
        set gap [expr {$target - $now}]
        puts [format "spines: %s lanes at %.1f ps, target %.1f ps, %d delay buffers so far" $clock $now $target $total]
        if {$gap < $step / 2.0} break
        set count [expr {$round ? max(1, int($gap / $step)) : 1}]
        set names [insert_delay $root_net $count -only [list $trunk_pin] ${clock}_spine_delay $::delay_buffer_cell]
        set trunk_pin [lindex $names end]/A
        incr total $count
        estimate_parasitics -placement
        set before $now
        set now [lane_arrival $clock $lane_iterms $scene $lane_insertion]
        set step [expr {max(2.0, ($now - $before) / $count)}]
    }
    return $total
}

# Gives the spine nets the non-default rule.
proc rule_spine_nets {rule} {
    set block [ord::get_db_block]
    foreach name $::spine_instances {
        set net [[[$block findInst $name] findITerm Y] getNet]
        assign_ndr -ndr $rule -net [$net getName]
    }
}

# ------------------------------------------------------------------------------
# Clock muxes
# ------------------------------------------------------------------------------

# Puts the named input pin straight on the port's net. The tree builder
# balances a clock mux beside its port against the divider in the hub, which
# put five buffers ahead of the pclk mux; the spine and the hub's trees are
# balanced after it anyway. Buffers of the tree that are left without loads
# are taken out.
proc feed_from_port {pin_name port} {
    global clock_mux_cell
    set block [ord::get_db_block]
    lassign [split $pin_name /] inst_name mterm
    set inst [$block findInst $inst_name]
    # The mux drives the spine and the hub's tree at once: the strongest of
    # its kind.
    $inst swapMaster [[ord::get_db] findMaster $clock_mux_cell]
    set iterm [$inst findITerm $mterm]
    set port_net [[$block findBTerm $port] getNet]
    set old [$iterm getNet]
    if {$old eq $port_net} return
    $iterm disconnect
    $iterm connect $port_net
    take_out_unloaded $old
}

# Takes out the tree's buffers that drive nothing, from the net back toward
# the port.
proc take_out_unloaded {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other } else { incr loads }
        }
        if {$loads || $driver eq ""} break
        set inst [$driver getInst]
        if {![string match clkbuf* [$inst getName]]} break
        set next [[$inst findITerm A] getNet]
        set name [$inst getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        puts "spines: $name taken out, as it drove nothing"
        set net $next
    }
}

# ------------------------------------------------------------------------------
# Shift mode
# ------------------------------------------------------------------------------

# In functional mode aclk reaches its mux only after the divider, while in
# shift mode sclk reaches the aclk mux from the port's net, ahead of the
# pclk mux's route. The aclk tree, delayed for functional mode, would then
# run ahead of the pclk tree in shift mode. Buffers of test_delay_cell, a
# cell like the divider's own, ahead of the aclk mux's sclk input make the
# shift mode's lag of that input behind the pclk mux's equal to the
# functional mode's: they are added, and what they give is measured in the
# shift scene, until the rest is below half a buffer.
proc match_test_clock {test_pin func_pin func_clock reference_pin reference_clock test_port func_scene test_scene reference_test_pin} {
    global test_delay_cell delay_step
    set gap [expr {[clock_pin_arrival [get_pins $func_pin] $func_clock $func_scene] -
                   [clock_pin_arrival [get_pins $reference_pin] $reference_clock $func_scene]}]
    set block [ord::get_db_block]
    lassign [split $test_pin /] inst_name mterm
    balance_parasitics
    set lag [test_lag $test_pin $reference_test_pin $test_port $test_scene]
    set first $lag
    set step $delay_step
    set total 0
    for {set round 0} {$round < 10} {incr round} {
        set rest [expr {$gap - $lag}]
        if {$rest < $step / 2.0} break
        set count [expr {$round ? max(1, int(round($rest / $step))) : 1}]
        set net [iterm_net_name [[$block findInst $inst_name] findITerm $mterm]]
        insert_delay $net $count -only [list $test_pin] ${test_port}_delay $test_delay_cell 0 \
            [iterm_xy [[$block findInst $inst_name] findITerm $mterm]]
        incr total $count
        balance_parasitics
        set before $lag
        set lag [test_lag $test_pin $reference_test_pin $test_port $test_scene]
        set step [expr {max(2.0, ($lag - $before) / $count)}]
    }
    puts [format "spines: %s comes %.1f ps after %s; %d buffers ahead of %s take its lag behind %s from %.1f to %.1f ps in %s" \
              $func_pin $gap $reference_pin $total $test_pin $reference_test_pin $first $lag $test_scene]
}

proc test_lag {test_pin reference_pin clock scene} {
    expr {[clock_pin_arrival [get_pins $test_pin] $clock $scene] - [clock_pin_arrival [get_pins $reference_pin] $clock $scene]}
}

# In shift mode sclk reaches a lane's cclk and pclk pins through the two
# spines, and the lane's hold repair allows only a small spread between
# them. The pclk mux drives the hub's tree as well as its spine, so the cclk
# spine gets buffers of test_delay_cell at its trunk's input until the mean
# arrivals at the lanes' two pins, over the shift scenes, differ by less
# than half a buffer. In functional mode cclk and pclk are asynchronous and
# the hub has no cclk registers, so only cclk's insertion grows. A pclk
# spine that comes out the earlier is left as it is, because delaying it
# would undo the hub's balance, and the spread check then shows the gap.
proc match_spines {cclk_trunk lane_iterms} {
    global delay_step test_delay_cell
    set scenes [lsearch -inline -all -glob [dict keys [repair_scene_map]] shift_*]
    set pin $cclk_trunk
    balance_parasitics
    set gap [spine_gap $scenes $lane_iterms]
    set first $gap
    set step $delay_step
    set total 0
    for {set round 0} {$round < 6} {incr round} {
        if {$gap < $step / 2.0} break
        set net [iterm_net_name [[[ord::get_db_block] findInst [lindex [split $pin /] 0]] findITerm A]]
        set names [insert_delay $net 1 -only [list $pin] cclk_spine_trim $test_delay_cell]
        set pin [lindex $names end]/A
        incr total
        balance_parasitics
        set before $gap
        set gap [spine_gap $scenes $lane_iterms]
        set step [expr {max(2.0, $before - $gap)}]
    }
    puts [format "spines: lanes' pclk pins after their cclk pins by %.1f ps in %s; %d buffers ahead of the cclk spine leave %.1f ps" \
              $first [join $scenes " and "] $total $gap]
}

# Mean over the scenes of the lanes' mean sclk arrival at their pclk pins
# less that at their cclk pins.
proc spine_gap {scenes lane_iterms} {
    set sum 0.0
    foreach scene $scenes {
        foreach clock {cclk pclk} {
            set total 0.0
            foreach iterm [dict get $lane_iterms $clock] {
                set total [expr {$total + [clock_pin_arrival [get_pins [iterm_name $iterm]] sclk $scene]}]
            }
            set mean($clock) [expr {$total / [llength [dict get $lane_iterms $clock]]}]
        }
        set sum [expr {$sum + $mean(pclk) - $mean(cclk)}]
    }
    return [expr {$sum / [llength $scenes]}]
}

# ------------------------------------------------------------------------------
# The planned tree, as the clock-tree stage runs it
# ------------------------------------------------------------------------------

# Before the tree builder: the lanes' and SRAMs' clock pins and the muxes'
# sclk inputs leave their nets, and the cclk and pclk muxes move to the
# band's west end.
proc planned_tree_prepare {} {
    global spine_clocks spine_master sram_masters sram_clock_pin clock_root_cells test_clock_pins
    set ::spine_instances {}
    set ::planned_lane_iterms {}
    set ::planned_roots {}
    foreach clock $spine_clocks {
        set iterms [clock_iterms $spine_master $clock]
        dict set ::planned_lane_iterms $clock $iterms
        dict set ::planned_roots $clock [iterm_net_name [lindex $iterms 0]]
    }
    set ::planned_lanes_detached [detach_iterms [concat {*}[dict values $::planned_lane_iterms]]]
    set ::planned_srams_detached [detach_iterms [clock_iterms $sram_masters $sram_clock_pin]]
    set block [ord::get_db_block]
    set ::planned_tests_detached [detach_iterms [lmap name $test_clock_pins {
        lassign [split $name /] inst_name mterm
        [$block findInst $inst_name] findITerm $mterm
    }]]
    place_clock_roots $clock_root_cells
    detailed_placement
    hold_clock_muxes
}

# The cclk and pclk muxes take their final cell and are held where the
# legalizer put them. In run T18 a later legalization moved the pclk mux
# 110 um from the cclk mux, so the two spines' trunks got different stages
# and the pclk mux's sclk input a long wire.
proc hold_clock_muxes {} {
    global clock_mux_inputs clock_mux_cell
    set block [ord::get_db_block]
    foreach {pin port} $clock_mux_inputs {
        set inst [$block findInst [lindex [split $pin /] 0]]
        $inst swapMaster [[ord::get_db] findMaster $clock_mux_cell]
    }
    detailed_placement
    foreach {pin port} $clock_mux_inputs {
        set inst [$block findInst [lindex [split $pin /] 0]]
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        set dbu [$block getDefUnits]
        puts [format "spines: %s held at %.3f %.3f um" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}

# After the tree builder: the muxes are fed from the ports through matched
# routes, the spines are built and ruled, the hub's trees are delayed to the
# lanes' arrival, the aclk mux's sclk input to the divider's path, the
# earlier spine to the later in shift mode, and the SRAM clock pins join the
# register tree.
proc planned_tree_build {} {
    global spine_clocks spine_master spine_lines lane_results delayed_clocks delay_step
    global clock_mux_inputs test_clock_inputs forwarded_clocks clock_port_routes
    set ::delay_counts {}
    set block [ord::get_db_block]
    set scene [lindex [repair_scenes] 0]
    set lane_iterms $::planned_lane_iterms
    set roots $::planned_roots

    # The clock muxes take their clocks from the ports, each through a route
    # of the same repeaters at the same steps. The cclk and pclk muxes' sclk
    # inputs share the end of the sclk route, and the aclk mux's is tapped
    # from the port's net beside the divider.
    foreach {pin port} $clock_mux_inputs { feed_from_port $pin $port }
    foreach {iterm net} $::planned_tests_detached { $iterm connect [[$block findBTerm sclk] getNet] }
    foreach {port pins least} $clock_port_routes { route_from_port $port $pins $least ${port}_route }

    # Spines: the lane pins go back on their root nets, and each clock's
    # spine runs along its own line of the band's rows.
    foreach {iterm net} $::planned_lanes_detached { $iterm connect [$block findNet $net] }
    lassign [band_rows] band_low band_high
    set trunks {}
    foreach clock $spine_clocks {
        set root [$block findNet [dict get $roots $clock]]
        foreach iterm [$root getITerms] {
            if {[$iterm isOutputSignal]} { lassign [iterm_xy $iterm] x_root y_root }
        }
        set y [expr {$band_low + [dict get $spine_lines $clock] * ($band_high - $band_low)}]
        dict set trunks $clock [get_full_name [build_spine $clock [dict get $lane_iterms $clock] $x_root $y_root $y]]
    }
    detailed_placement

    # The spine nets are routed wide and spaced.
    create_ndr -name spine_rule -width *2 -spacing *2
    rule_spine_nets spine_rule

    # Balance: the hub's pclk trees and the aclk trees are delayed to the
    # lanes' mean pclk arrival, or the pclk spine to the hub's, whichever
    # is earlier. The lanes' own insertion comes from their views of each
    # corner. The lanes' arrival is mostly the spine's wire, which slows
    # less from FF to SS than cells do, so the hub's delay elements drive
    # wires of their own (delay_reach) and aim at the slow and fast scenes
    # of the functional mode at once.
    set ::clock_tree_built 1
    read_scene_constraints
    set pclk_root [dict get $roots pclk]
    balance_parasitics
    set lane_targets {}
    set hub_now {}
    foreach {balance_scene corner} [balance_scenes] {
        set insertion [read_lane_insertion $lane_results/${spine_master}_$corner.insertion]
        dict set lane_targets $balance_scene [lane_arrival pclk [dict get $lane_iterms pclk] $balance_scene [dict get $insertion pclk]]
        dict set hub_now $balance_scene [mean_clock_arrival pclk $balance_scene]
    }
    if {[delay_mean_gap $lane_targets $hub_now] > 0} {
        delay_trees pclk $pclk_root [list [dict get $trunks pclk]] $lane_targets
    } else {
        set insertion [read_lane_insertion $lane_results/${spine_master}_ss.insertion]
        delay_spine pclk $pclk_root [dict get $trunks pclk] [dict get $lane_iterms pclk] \
            [dict get $insertion pclk] [mean_clock_arrival pclk $scene] $scene
    }
    # The forwarded clock leaves its tree first, since on the root's net
    # its port's load slowed the root (by 56 ps at SS in a trial tree).
    foreach {port root} $forwarded_clocks { forward_from_tree $port $root }

    # aclk is a generated clock, whose latency at the fast corner mixes in
    # the slow one's with several corners loaded: it is balanced at the slow
    # corner alone, by the same elements.
    balance_parasitics
    set target [mean_clock_arrival pclk $scene]
    foreach {clock root} $delayed_clocks {
        delay_trees $clock [iterm_net_name [[$block findInst $root] findITerm Y]] {} [list $scene $target]
    }
    set test_scene [lindex [lsearch -inline -all -glob [dict keys [repair_scene_map]] shift_*] 0]
    foreach {test_pin func_pin func_clock reference_pin reference_clock port reference_test_pin} $test_clock_inputs {
        match_test_clock $test_pin $func_pin $func_clock $reference_pin $reference_clock $port $scene $test_scene $reference_test_pin
    }
    match_spines [dict get $trunks cclk] $lane_iterms

    # The SRAM clock pins join the register tree.
    join_register_tree $::planned_srams_detached
    detailed_placement

    balance_parasitics
    foreach {balance_scene corner} [balance_scenes] {
        set insertion [read_lane_insertion $lane_results/${spine_master}_$corner.insertion]
        set lanes [lane_arrival pclk [dict get $lane_iterms pclk] $balance_scene [dict get $insertion pclk]]
        puts [format "spines: %s: mean pclk arrival %.1f ps in the hub, %.1f ps in the lanes; aclk %.1f ps" \
                  $balance_scene [mean_clock_arrival pclk $balance_scene] $lanes [mean_clock_arrival aclk $balance_scene]]
    }
}

# The functional scenes of the repair corners: {scene corner ...}.
proc balance_scenes {} {
    set found {}
    foreach {scene sdc corner} [repair_scenes] {
        if {[string match func_* $scene]} { lappend found $scene $corner }
    }
    return $found
}

proc repair_scene_map {} {
    set map {}
    foreach {scene sdc corner} [repair_scenes] { dict set map $scene $corner }
    return $map
}
