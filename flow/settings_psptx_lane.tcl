# ==============================================================================
# settings_psptx_lane.tcl
# Lane settings by stage of the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sdc_file        constraints/psptx_lane_func.sdc
set extra_lefs      {}
set extra_libs      {ss {} tt {} ff {}}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site            asap7sc7p5t
set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25
set signal_layers   M2-M6
set clock_layers    M4-M6

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Bus pins on the west and east edges, control pins on the south edge. The
# bus slots start near the south edge, so that few of lane 0's west pins
# face the hub's SRAM row, whose corridor east of the row is narrow.
set side_pin_layer    M4
set control_pin_layer M5
set side_pin_pitch    0.144
set side_pin_start    2.016
set control_pin_pitch 0.960

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# M5 and M6 straps; M6 carries the supply pins that the top joins from M7.
set strap_m5        {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set strap_m6        {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}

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

# From the tree on, the flow reads the SDC with the test controls free and
# the shift mode's SDC, and repairs both at the slow and the fast corner
# together. Shift mode adds hold between the cclk and pclk trees, which
# sclk drives together.
set flow_sdc_file   constraints/psptx_lane_flow.sdc
set repair_corners  {ss ff}
set repair_modes    {func constraints/psptx_lane_flow.sdc shift constraints/psptx_lane_shift_flow.sdc}
# The lane's tree is built of LVT buffers, so that it stays within its
# 200 ps share of the insertion target (specification, clock structure).
set cts_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set port_buffer_cell BUFx4f_ASAP7_75t_SL

# Port buffers at the pins (detail_place.tcl): an input's buffer drives the
# feedthrough wire across the lane and the capture logic, an output's buffer
# the neighbour's input buffer across the channel.
set port_in_cell    BUFx6f_ASAP7_75t_SL
set port_out_cell   BUFx4f_ASAP7_75t_SL
set clock_ports     {cclk pclk}
set cts_max_skew    60
set cts_max_slew    50
set cts_cluster     30
set setup_margin    10
# Hold repair times early edges by the plain tables, as sign-off does. At
# 2 ps that left the lane +2.9 ps of hold at sign-off (record
# 2026-12-27-hold-repair), and flat timing read the worst hold of release
# 1.0 1.1 ps below the lane's own, so the lane keeps 5 ps, as the top does.
set hold_margin     5

# The smallest sizes are barred from repair, as from synthesis. The hold
# cells are freed for hold repair alone, which weighs their setup cost; the
# feedthroughs need none, since their two port buffers give them more delay
# at FF than their hold needs.
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_iterations 64

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set filler_cells    {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
