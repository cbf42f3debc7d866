# ==============================================================================
# layout_hooks.tcl
# laypnr commands that the layout scripts call as hooks
# ==============================================================================

# After the constraints of a stage are read: every step and report aims at
# what sign-off will read, and estimates follow the kit's extraction rules.
proc hook_constraints_read {} {
    global platform
    set_signoff_aim
    set_extraction_rules_file $platform/rcx_patterns.rules
}

# After the reports of detailed placement: where the time of each failing
# register goes.
proc hook_placement_reports {} {
    global results
    report_failing_paths -format tsv -max_count 40 -file $results/detail_place_failing.tsv
}

# Hold repair times early edges by the plain tables, as sign-off does. The
# aim's coupling factor hastens them on top of the SDC's hold uncertainty:
# the released lane (run R6) carried 4,856 hold buffers, against 1,399 with
# plain early edges at the same margins.
proc hook_hold_repair_begin {} {
    set_signoff_aim -coupling 1
}

proc hook_hold_repair_end {} {
    set_signoff_aim
}

# After detailed routing: repair on extracted wires at the margins of the
# settings, routing and extracting again after each round. Setup goes first
# under the full aim, then hold and setup under the plain early edges.
proc hook_routed_repair {} {
    global platform setup_margin hold_margin
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin -skip_hold \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    hook_hold_repair_begin
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
    hook_hold_repair_end
}

# Before a partition's timing view is written: the view holds the plain
# tables of the routed wires. With the factors that aim at sign-off, the
# lane's port checks came out up to about 220 ps higher (setup of
# west_beat_data[62] at SS: 661 ps against 438 ps), and the top's hold
# repair then padded the feedthrough buses between the lanes.
proc hook_timing_view {} {
    set_signoff_aim -off
}
