# ==============================================================================
# abstract.tcl
# Lane abstract and timing view of one corner
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)

# The view's SDC leaves out the port drivers (see the lane port file), since
# the top counts its own driver into every arc.
set ::timing_view 1
read_stage 7_detail_place $corner

estimate_parasitics -placement
write_timing_model -library_name psptx_lane_$corner -cell_name psptx_lane $results/psptx_lane_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $results/psptx_lane.lef
}
