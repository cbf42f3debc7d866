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

# Bus pins on the west and east edges, control pins on the north edge.
set side_pin_layer  M4
set north_pin_layer M5
set side_pin_pitch  0.144
set north_pin_pitch 0.960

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
set scan_first_band north
set scan_en_fanout  24
set buffer_cell     BUFx4_ASAP7_75t_R
set scan_out_cell   BUFx2_ASAP7_75t_R
set lockup_cell     DLLx1_ASAP7_75t_R
