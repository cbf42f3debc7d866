# ==============================================================================
# eco_hooks.tcl
# laypnr commands of the timing ECO stage
# ==============================================================================

# Repair on extracted wires, as after detailed routing, aimed at the ECO's
# targets, with the router's markers written beside the ECO's results.
proc hook_eco_repair {} {
    global platform eco_setup_margin eco_hold_margin eco_rounds eco_dir route_iterations
    repair_routed_timing -rounds $eco_rounds -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
        -route_args [list -droute_end_iter $route_iterations -output_drc $eco_dir/drc.rpt]
}
