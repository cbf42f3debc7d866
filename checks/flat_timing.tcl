# ==============================================================================
# flat_timing.tcl
# Flat timing and clock skew across the hierarchy
# ==============================================================================

source [file join [file dirname [info script]] inputs.tcl]

set corner [input CHECK_CORNER ss]
set skew_limit 100

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

# The lanes are linked from their own netlist, so no lane view is read.
read_kit_lefs
foreach lib [kit_libs $corner] { read_liberty [existing CHECK_CORNER $lib] }
set top_netlist [existing CHECK_TOP_NETLIST [input CHECK_TOP_NETLIST]]
read_verilog [existing CHECK_LANE_NETLIST [input CHECK_LANE_NETLIST]]
read_verilog $top_netlist
link_design -hier psptx

# Lane instances are taken from the top's netlist.
set channel [open $top_netlist]
set lanes [regexp -all -inline -line {^\s*psptx_lane\s+(\S+)\s*\(} [read $channel]]
close $channel
set lanes [lmap {match name} $lanes { string trimleft $name \\ }]
if {[llength $lanes] != 8} {
    fail_input flat_timing/lanes "[llength $lanes] lane instances, eight expected"
}

set top_spef  [input CHECK_TOP_SPEF none]
set lane_spef [input CHECK_LANE_SPEF none]
set parasitics [expr {$top_spef ne "none" && $lane_spef ne "none"}]
if {$parasitics} {
    read_spef [existing CHECK_TOP_SPEF $top_spef]
    foreach lane $lanes {
        read_spef -path $lane [existing CHECK_LANE_SPEF $lane_spef]
    }

    # Every driver that has a load must carry parasitics once both files are
    # read. An output pin that drives nothing, such as an adder's unused
    # carry, has no wire to annotate and is counted apart.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail_input flat_timing/parasitics "unparsed annotation report: [string trim $annotation]"
    }
    set section [lindex [regexp -inline {unannotated drivers\.(.*?)Found} $annotation] 1]
    set unannotated 0
    set unloaded 0
    foreach name [split [string trim $section] "\n"] {
        set name [string trim $name]
        if {$name eq ""} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} { fail_input flat_timing/parasitics "unknown driver $name in the annotation report" }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr unloaded
        } else {
            incr unannotated
        }
    }
    if {$unannotated + $unloaded != $listed} {
        fail_input flat_timing/parasitics "$listed unannotated drivers reported, [expr {$unannotated + $unloaded}] read"
    }
    result flat_timing/parasitics "$unannotated unannotated, $partial partly ($unloaded drive nothing)" \
        "every driver with a load" [expr {$unannotated == 0 && $partial == 0}]
}

# The final netlists hold built trees, so the port budgets count from the
# mean clock arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc [existing CHECK_SDC [input CHECK_SDC]]
set_propagated_clock [all_clocks]
set mode [mode_name]

# ------------------------------------------------------------------------------
# Setup and hold
# ------------------------------------------------------------------------------

# Worst slack is taken over every path group; the total is the sum of the
# negative slack of every endpoint.
foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        fail_input flat_timing/$mode/$corner/$check "no constrained path"
    }
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    set item flat_timing/$mode/$corner/$check
    result $item [format "WNS %.1f TNS %.1f ps" $worst $total] ">= 0 ps" [expr {$worst >= 0}]
}

# ------------------------------------------------------------------------------
# Skew across the hierarchy
# ------------------------------------------------------------------------------

# Skew is the spread of clock arrival over all registers of a clock, the
# top's and every lane's together, not only those on paths across the
# boundary. Macro clock pins and dividers are left out. Insertion delay, a target at the
# slow corner, is the latest of those arrivals. The shift mode's sclk is
# reported without a limit. A divider's flop is found by drives_clock
# (inputs.tcl).
set insertion_limits {pclk 600 cclk 600 aclk 700}
set skew_clocks {pclk cclk}
set names [expr {[llength [get_clocks -quiet sclk]] ? {sclk} : {pclk cclk aclk}}]
foreach name $names {
    if {![llength [get_clocks -quiet $name]]} {
        fail_input flat_timing/$mode/$corner/$name "no clock $name in the SDC"
    }
    set ranges {}
    foreach part {top lanes} {
        dict set ranges $part {}
    }
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [get_property $cell ref_name]]} continue
        # A divider's flop is a clock's source, not one of its sinks, as
        # for the sign-off command's mean arrival.
        if {[drives_clock $cell]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            fail_input flat_timing/$mode/$corner/$name "no arrival at [get_full_name $pin]"
        }
        set part [expr {[string match u_lane* [get_full_name $pin]] ? "lanes" : "top"}]
        dict lappend ranges $part $arrival
    }
    set all [concat [dict get $ranges top] [dict get $ranges lanes]]
    if {![llength $all]} {
        fail_input flat_timing/$mode/$corner/$name "no register clock pins"
    }
    foreach part {top lanes} {
        set arrivals [dict get $ranges $part]
        if {[llength $arrivals]} {
            set figure [format "%.1f to %.1f ps (%d pins)" [tcl::mathfunc::min {*}$arrivals] \
                [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
        } else {
            set figure "no registers"
        }
        info_line flat_timing/$mode/$corner/$name/latency_$part $figure
    }
    set latest [tcl::mathfunc::max {*}$all]
    set item flat_timing/$mode/$corner/$name
    if {$corner eq "ss" && [dict exists $insertion_limits $name]} {
        set limit [dict get $insertion_limits $name]
        result $item/insertion [format "%.1f ps" $latest] "<= $limit ps" [expr {$latest <= $limit}]
    } else {
        info_line $item/insertion [format "%.1f ps" $latest]
    }
    set skew [expr {$latest - [tcl::mathfunc::min {*}$all]}]
    if {$name in $skew_clocks} {
        result $item/skew [format "%.1f ps" $skew] "<= $skew_limit ps" [expr {$skew <= $skew_limit}]
    } else {
        info_line $item/skew [format "%.1f ps" $skew]
    }
}

# Figures without extracted parasitics are not sign-off figures.
if {!$parasitics} {
    result flat_timing/$mode/$corner/parasitics "none read" "top and lane SPEF" 0
}
finish
