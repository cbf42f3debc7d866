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

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The top repairs in functional mode at the slow and the fast corner. Its
# clock muxes pass sclk only with test_mode high, so the shift paths are
# left to sign-off's shift mode.
set flow_sdc_file   constraints/psptx_func.sdc
set repair_corners  {ss ff}
set repair_modes    {func constraints/psptx_func.sdc}
set cts_buffers     {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set cts_root_buffer BUFx12_ASAP7_75t_R
set cts_max_skew    60
set cts_max_slew    50
set cts_cluster     30
set port_buffer_cell BUFx4f_ASAP7_75t_SL
set clock_ports     {cclk pclk sclk}
set setup_margin    10
set hold_margin     2
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_iterations 64

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set filler_cells    {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
