# ==============================================================================
# common.tcl
# Kit, design and checkpoint procedures of every stage
# ==============================================================================

set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

set corner_tags {ss SS tt TT ff FF}
set vt_tags     {RVT R LVT L SLVT SL}

source $flow_dir/settings_$level.tcl
source $results/../outline.tcl

# Commands that only one tool has stand in a hook file that the make include
# names, so that these scripts keep to OpenROAD's commands.
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc flow_hook {name} {
    if {[llength [info procs ::hook_$name]]} { ::hook_$name }
}

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

proc read_kit_lefs {} {
    global lef_dir vt_tags extra_lefs
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach {vt tag} $vt_tags {
        read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeram_256x128.lef
    read_lef $lef_dir/fakeram7_256x34.lef
    foreach lef $extra_lefs { read_lef $lef }
}

# One corner a session unless more are named: the views and reports of one
# corner must not take another corner's clock arrivals.
proc read_kit_liberty {corners} {
    global lib_dir corner_tags vt_tags extra_libs
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set tag [dict get $corner_tags $corner]
        set scene {}
        if {[llength $corners] > 1} { set scene [list -corner $corner] }
        foreach {vt vt_tag} $vt_tags {
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty {*}$scene $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        }
        read_liberty {*}$scene $lib_dir/fakeram_256x128.lib
        read_liberty {*}$scene $lib_dir/fakeram7_256x34.lib
        foreach lib [dict get $extra_libs $corner] { read_liberty {*}$scene $lib }
    }
}

proc read_constraints {} {
    global root_dir platform sdc_file
    read_sdc $root_dir/$sdc_file
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    flow_hook constraints_read
}

# ------------------------------------------------------------------------------
# Checkpoints
# ------------------------------------------------------------------------------

proc read_stage {stage {corners ss}} {
    global results
    read_db $results/$stage.odb
    read_kit_liberty $corners
    read_constraints
}

proc write_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Worst setup slack of each clock's path group.
proc report_clock_slacks {file} {
    set out [open $file w]
    puts $out [format "%-10s %10s" clock slack_ps]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst none
        foreach path [find_timing_paths -path_delay max -path_group $name -group_path_count 1] {
            set worst [format %.1f [get_property $path slack]]
        }
        puts $out [format "%-10s %10s" $name $worst]
    }
    close $out
}

# ------------------------------------------------------------------------------
# Constraint check
# ------------------------------------------------------------------------------

# An end that check_setup calls unconstrained may still be timed by a
# maximum delay from an asynchronous input, such as a lane's reset pin.
proc timed_by_exception {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { return 0 }
    foreach path [find_timing_paths -to $pins -path_delay max] {
        if {[get_property $path slack] < 1e6} { return 1 }
    }
    return 0
}

# check_setup must be clean but for the asynchronous reset inputs, which
# have no input delay by design, and the forwarded clock aclk_out, which is
# a generated clock and no data output. Before the stitch, the open SI pins
# of the scan flops are let pass too.
proc check_constraints {file {open_scan_inputs 0}} {
    check_setup -verbose > $file
    set allowed {crst_n prst_n arst_n aclk_out}
    set faults {}
    set heading ""
    foreach line [split [read [open $file]] "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> heading]} continue
        set name [string trim $line]
        if {$name eq "" || $heading eq ""} continue
        if {$name in $allowed} continue
        if {$open_scan_inputs && [string match */SI $name]} continue
        if {[string match *unconstrained* $heading] && [timed_by_exception $name]} continue
        lappend faults "$heading $name"
    }
    if {[llength $faults]} {
        error "constraints: [llength $faults] faults, such as [lindex $faults 0] (see $file)"
    }
}
