# ==============================================================================
# settings_psptx.tcl
# Top settings by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set lane_results    [file normalize $results/../psptx_lane]
set sdc_file        constraints/psptx_func.sdc
set extra_lefs      [list $lane_results/psptx_lane.lef]
set extra_libs      [list ss $lane_results/psptx_lane_ss.lib \
                          tt $lane_results/psptx_lane_tt.lib \
                          ff $lane_results/psptx_lane_ff.lib]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set signal_layers   M2-M7
set clock_layers    M4-M7
set macro_halo      2.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ingress on the north edge and egress on the south edge, both over the
# hub; clocks, resets, test and AXI4-Lite on the west edge.
set side_pin_layer  M4
set north_pin_layer M5

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set strap_m5        {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6        {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}
set strap_m7        {width 0.544 spacing 0.128 pitch 10.800 offset 1.000}
set strap_m8        {width 1.600 spacing 1.000 pitch 21.600 offset 2.000}
set strap_m9        {width 1.600 spacing 1.000 pitch 43.200 offset 4.000}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set place_density   0.62
set scan_chains     2
set scan_first_band south
set scan_en_fanout  24
set buffer_cell     BUFx4_ASAP7_75t_R
set scan_out_cell   BUFx2_ASAP7_75t_R
set lockup_cell     DLLx1_ASAP7_75t_R
