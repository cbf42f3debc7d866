# ==============================================================================
# psptx_func.sdc
# Top constraints in functional mode
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name cclk -period 1000 [get_ports cclk]
create_clock -name pclk -period 1250 [get_ports pclk]

# aclk is pclk divided by two. It is created on the buffer behind the
# divider flop, because a clock on the flop's own output stops the tree
# builder. Its source is the pclk port, because with the flop's clock pin as
# source the timer's search for the divided clock's latency never ends.
set aclk_root [get_pins -hierarchical *u_buf/Y]
create_generated_clock -name aclk -source [get_ports pclk] -divide_by 2 $aclk_root

# aclk_out forwards aclk from after its clock mux, through a leaf of the aclk
# tree in the layout, so that the AXI4-Lite master runs in phase with the
# registers behind the port.
create_generated_clock -name aclk_out -source $aclk_root -master_clock aclk \
    -divide_by 1 [get_ports aclk_out]

set_clock_uncertainty -setup 30 [get_clocks {cclk pclk}]
set_clock_uncertainty -setup 60 [get_clocks {aclk aclk_out}]
set_clock_uncertainty -hold  10 [get_clocks {cclk pclk aclk aclk_out}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds both test controls low.

# test_mode low: the clock muxes pass cclk, pclk and aclk, and the reset
# synchronizers drive their own outputs
set_case_analysis 0 [get_ports test_mode]
# scan_en low: every scan flop takes D and every clock gate its enable
set_case_analysis 0 [get_ports scan_en]
# The tester holds sclk low in functional mode, where no mux selects it.
set_case_analysis 0 [get_ports sclk]

# ------------------------------------------------------------------------------
# Crossings between cclk and pclk
# ------------------------------------------------------------------------------

# cclk and pclk are asynchronous. At the top, pclk reaches cclk only at the
# lanes' scan inputs, whose chains start on the cclk tree. The delay is
# bounded to one cclk period, whatever the tree latencies, and has no hold
# relation. The top launches nothing on cclk, since cclk reaches only the
# lanes and both of their chains end on pclk. The SDC for flat timing adds
# the lanes' own crossings.

# pclk to cclk, bounded to one cclk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks cclk]
# The scan inputs hold still in functional mode, where scan_en is low and no
# flop takes them, and their budget counts from the mean pclk arrival at the
# hub's registers, about 600 ps after the clock edge. Their bound is
# therefore two cclk periods, which leaves some 1,300 ps for the 800 um along
# the band to lane 7; shift mode times the same wires at the sclk period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks cclk]
# pclk to cclk, no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks cclk]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# The scan ports carry no data in functional mode, where the last flop of
# each chain still drives scan_out. They get 100 ps outside; the scan inputs'
# bound is the two cclk periods set under the crossings above.
set edge_clock    pclk
set axil_clock    aclk_out
set scan_clock    pclk
set scan_arrival  100
set scan_required 100

source [file join [file dirname [info script]] psptx_ports.sdc]
