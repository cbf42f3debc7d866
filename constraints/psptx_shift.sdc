# ==============================================================================
# psptx_shift.sdc
# Top constraints in scan shift mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# In shift mode the three clock muxes pass sclk in place of
# cclk, pclk and aclk, so sclk is the only clock and reaches every flop. The
# aclk mux sits after the divider, so sclk bypasses it.
create_clock -name sclk -period 10000 [get_ports sclk]

# aclk_out forwards sclk from after the aclk mux in shift mode.
create_generated_clock -name aclk_out -source [get_ports sclk] -master_clock sclk \
    -divide_by 1 [get_ports aclk_out]

set_clock_uncertainty -setup 60 [get_clocks {sclk aclk_out}]
set_clock_uncertainty -hold  10 [get_clocks {sclk aclk_out}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds both test controls high.

# test_mode high: the clock muxes pass sclk, and the reset synchronizer
# outputs follow their ports
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The tester holds cclk and pclk low in shift mode, where sclk replaces
# them at the muxes.
set_case_analysis 0 [get_ports {cclk pclk}]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The tester budget on the scan ports is 2000 ps each way.
set edge_clock    sclk
set axil_clock    aclk_out
set scan_clock    sclk
set scan_arrival  2000
set scan_required 2000

source [file join [file dirname [info script]] psptx_ports.sdc]
