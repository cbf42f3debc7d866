# ==============================================================================
# eco.tcl
# Timing ECO on the routed and filled database
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

# The stage's own tool commands stand in a hook file of their own, so that
# the other stages' inputs stay as they are.
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
    source $::env(ECO_HOOKS)
}

set sdc_file $flow_sdc_file
set ::clock_tree_built 1

# Targets of the round: the settings' margins, or a trial's from the
# environment.
set eco_setup_margin $setup_margin
set eco_hold_margin  $hold_margin
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
    set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set eco_rounds 3

set eco_dir $results/eco
file mkdir $eco_dir

read_stage_scenes 11_finish
read_spef $results/final.spef
read_port_budgets

# ------------------------------------------------------------------------------
# Misses
# ------------------------------------------------------------------------------

# Endpoints under the target in each scene, and the worst slack there.
proc eco_misses {file} {
    global eco_setup_margin eco_hold_margin
    set out [open $file w]
    puts $out [format "%-10s %12s %8s %12s %8s" scene setup_ps under hold_ps under]
    set total 0
    foreach {scene sdc corner} [repair_scenes] {
        set counts {}
        foreach {kind margin} [list max $eco_setup_margin min $eco_hold_margin] {
            set n 0
            foreach path [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]] {
                incr n
            }
            lappend counts [sta::worst_slack -$kind -scene $scene] $n
            incr total $n
        }
        lassign $counts setup setup_n hold hold_n
        puts $out [format "%-10s %12.1f %8d %12.1f %8d" $scene $setup $setup_n $hold $hold_n]
    }
    close $out
    return $total
}

proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL)} $master]} continue
        dict set masters [$inst getName] $master
    }
    return $masters
}

set misses [eco_misses $eco_dir/before.txt]
puts "eco: $misses endpoints under the targets (setup $eco_setup_margin ps, hold $eco_hold_margin ps)"

# ------------------------------------------------------------------------------
# Repair on the routes
# ------------------------------------------------------------------------------

# The fillers leave first so that new and larger cells find room, and come
# back once the routes are mended. The hold cells are free for the round,
# as in the global route's repair.
set before [cell_masters]
if {$misses > 0} {
    remove_fillers
    unset_dont_use $hold_cells
    flow_hook eco_repair
    set_dont_use $hold_cells
    unset_dont_use $filler_cells
    filler_placement $filler_cells
    global_connect
    check_placement
} else {
    puts "eco: nothing to mend, the database is written unchanged"
}

# What changed, by cell
set after [cell_masters]
set out [open $eco_dir/changes.txt w]
set added 0
set removed 0
set resized 0
dict for {name master} $after {
    if {![dict exists $before $name]} {
        puts $out "added    $name $master"
        incr added
    } elseif {[dict get $before $name] ne $master} {
        puts $out "resized  $name [dict get $before $name] -> $master"
        incr resized
    }
}
dict for {name master} $before {
    if {![dict exists $after $name]} {
        puts $out "removed  $name $master"
        incr removed
    }
}
close $out
puts "eco: $added cells added, $removed removed, $resized resized"

# ------------------------------------------------------------------------------
# Database, netlist and parasitics
# ------------------------------------------------------------------------------

write_stage 12_eco
write_def $eco_dir/final.def
write_db $eco_dir/final.odb

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $master]} { lappend physical $master }
}
write_verilog -remove_cells [lsort -unique $physical] $eco_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
read_port_budgets

set left [eco_misses $eco_dir/after.txt]
puts "eco: $left endpoints under the targets after the round"
report_design_area > $eco_dir/area.txt
