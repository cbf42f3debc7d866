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

# SRAM arrangement: the row from the west and its side, then the SRAMs
# along the north and south edges from the west, each with its orientation
set ram_row         {key egress0 egress1 egress2 egress3 egress4 egress5 egress6 egress7}
set ram_row_side    north
set ram_north       {}
# The tag SRAM stands under the key SRAM, clear of the west edge, so that
# the west pins keep the stretch of the edge below the row.
set ram_south       {{tag R0 14.0}}

# The grid generator ends a core M5 strap short of a row rail that lies
# within about 0.1 um outside a halo edge, so that rail is fed from one end.
set ram_rail_clearance 0.12

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Ingress on the north edge and egress on the south edge, both over the
# hub; clocks, resets, test and AXI4-Lite on the west edge, below the SRAM
# row, with the three clock pins in the lowest 2 um of it.
set side_pin_layer  M4
set north_pin_layer M5
set west_pins_clear_of_rams 1
set clock_pin_span  2.0

# North and south pins stay this far from the M5 strap pairs.
set strap_pin_keepout 0.200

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
# The aclk divider's flop is clocked by pclk ahead of the test clock muxes,
# so it gets no sclk edge in shift mode and stays out of the chains.
set scan_plain      {u_clocks.u_aclk_div.divided*}
set scan_first_band south
set scan_en_fanout  24
set buffer_cell     BUFx4_ASAP7_75t_R
set scan_out_cell   BUFx2_ASAP7_75t_R
set lockup_cell     DLLx1_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The top repairs in functional and in shift mode at the slow and the fast
# corner: in shift mode sclk drives the pclk and aclk trees together, and
# the paths between them want hold that functional mode does not show.
set flow_sdc_file   constraints/psptx_func.sdc
set repair_corners  {ss ff}
set repair_modes    {func constraints/psptx_func.sdc shift constraints/psptx_shift.sdc}
# The hub's trees are built of LVT buffers, as the lanes' are, so that the
# hub's registers can meet the lanes' arrival within the insertion target.
set cts_buffers     {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# The planned tree (spines.tcl): cclk and pclk reach the lanes by spines of
# SLVT buffers along the band under the lanes, each on its own line, given
# as a share of the height of the band's rows from its south edge, with a
# repeater at most every spine_step um. The hub's trees are delayed to the lanes' mean pclk arrival
# at SS and FF together, and the aclk tree, which grows from the aclk mux, to
# the hub's at SS, by elements of delay_buffer_cell that stand alternately
# beside the tree's root and delay_reach um east of it, so that their delay,
# like the spine's, is largely wire (delay_step ps each is the first guess);
# buffers of test_delay_cell beside the root trim the rest. The aclk mux's
# sclk input is delayed by buffers of test_delay_cell too. The SRAM clock
# pins join the register tree after it is built. The cclk and pclk muxes
# stand at the band's west end, where the spines start, and the clock pins
# reach them through routes of the same repeaters; the divider and the aclk
# mux stay in the hub by the registers that clear the divider, whose path
# would otherwise cross the hub from the late end of the pclk tree to the
# root.
set spine_clocks      {cclk pclk}
set spine_master      psptx_lane
# Both lines lie north of the M6 strap pair that crosses the band's rows
# (y 0.513 to 1.185 um), so that the two spines see the same layers.
set spine_lines       {cclk 0.875 pclk 0.64}
set spine_buffer_cell BUFx12f_ASAP7_75t_SL
set spine_step        80.0
set delay_buffer_cell BUFx16f_ASAP7_75t_SL
set delay_reach       100.0
set delay_step        20.0
# The hub's delay elements stand in the middle of the hub's rows below the
# SRAM row, not in the bottom rows beside the clock muxes: in run T19, with
# them there among the egress and west pins' cells, the hub's mean pclk
# arrival rose by 28 ps between the balance and the global-route stage.
set delay_row         24.0
set test_delay_cell   BUFx2_ASAP7_75t_R
set delayed_clocks    {aclk u_clocks.u_aclk_mux.u_cell}
# aclk_out leaves the aclk tree at the leaf nearest to its pin, in phase with
# the registers behind the AXI4-Lite ports.
set forwarded_clocks  {aclk_out u_clocks.u_aclk_mux.u_cell}
set clock_root_site   band
set clock_root_cells  {u_clocks.u_cclk_mux.* u_clocks.u_pclk_mux.*}
set clock_mux_inputs  {u_clocks.u_pclk_mux.u_cell/A1 pclk u_clocks.u_cclk_mux.u_cell/A1 cclk}
set clock_mux_cell    AO22x2_ASAP7_75t_SL
# The muxes' sclk inputs stay off the sclk port while the tree builder
# runs. The cclk and pclk muxes' inputs then share the end of the sclk
# route, so that in shift mode both spines leave from one point, and a
# lane's two clock pins stay within the budget between them (specification,
# clock structure); the aclk mux's is tapped from the port's net.
set test_clock_pins   {u_clocks.u_pclk_mux.u_cell/B1 u_clocks.u_cclk_mux.u_cell/B1 u_clocks.u_aclk_mux.u_cell/B1}
set clock_port_routes {pclk u_clocks.u_pclk_mux.u_cell/A1 0 cclk u_clocks.u_cclk_mux.u_cell/A1 0
                       sclk {u_clocks.u_pclk_mux.u_cell/B1 u_clocks.u_cclk_mux.u_cell/B1} 1}
# In shift mode sclk reaches the aclk mux without the divider's delay: the
# aclk mux's sclk input is delayed until it lags the pclk mux's as the
# divider's path makes aclk lag pclk in functional mode.
set test_clock_inputs {u_clocks.u_aclk_mux.u_cell/B1 u_clocks.u_aclk_mux.u_cell/A1 aclk
                       u_clocks.u_pclk_mux.u_cell/A1 pclk sclk u_clocks.u_pclk_mux.u_cell/B1}
set sram_masters      fakeram*
set sram_clock_pin    clk
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew    60
set cts_max_slew    50
set cts_cluster     30
set port_buffer_cell BUFx4f_ASAP7_75t_SL
set clock_ports     {cclk pclk sclk}
set setup_margin    10
# Sign-off read hold 2.4 ps below the flow's last figure on the first
# routed top with planned trees, so the top aims at 5 ps.
set hold_margin     5
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
# The hold cells are freed for hold repair alone.
set hold_cells      {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_iterations 64

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set filler_cells    {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
