# ==============================================================================
# settings_synth.tcl
# Synthesis settings of both levels
# ==============================================================================

# ------------------------------------------------------------------------------
# Thresholds
# ------------------------------------------------------------------------------

# RVT first: it sets the units and gives flops, ties and clock cells. LVT and
# SLVT join only where timing needs them; SLVT stays under 35% of the cells.
set synth_vt(psptx_lane) {RVT}
set synth_vt(psptx)      {RVT}
set slvt_share_max       0.35

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the layout swaps to
# SDFH after the floorplan. Scan flops and clock gates come only from the
# layout and the RTL's own wrappers.
set synth_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set synth_tie_high   {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low    {TIELOx1_ASAP7_75t_R L}
set synth_port_cell  BUFx2_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set synth_blackbox(psptx_lane) {}
set synth_blackbox(psptx)      psptx_lane
set synth_threads              8
