# ==============================================================================
# abstract.tcl
# Abstract and timing view of one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)

# The views come from the routed level with its extracted wires and built
# tree. The lane's SDC leaves out the port drivers (see the lane port file),
# since the top counts its own driver into every arc, and only one corner
# is loaded, so that the fast view keeps the fast clock to output.
set ::timing_view 1
set ::clock_tree_built 1
read_stage final $corner
read_spef $results/final.spef
read_sdc $root_dir/$sdc_file

flow_hook timing_view
write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/$level.lef
}

# The mean insertion of each clock at this corner, to which the top matches
# its own trees, and the number of edge-triggered registers that the clock
# reaches, by which the top weighs the lanes in the strip's mean arrival.
set out [open $results/${level}_$corner.insertion w]
puts $out "# clock, mean insertion in ps at $corner and registers, from the routed layout and its parasitics"
foreach clock $clock_ports {
    if {![llength [get_clocks -quiet $clock]]} continue
    set registers [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
    puts $out [format "%s %.1f %d" $clock [mean_clock_arrival $clock] $registers]
}
close $out
