# ==============================================================================
# psptx_flat_func.sdc
# Top and lanes timed flat, functional mode
# ==============================================================================

source [file join [file dirname [info script]] psptx_func.sdc]

# ------------------------------------------------------------------------------
# Crossings inside the lanes
# ------------------------------------------------------------------------------

# Timed flat, the lanes' own paths from cclk to pclk are seen. Every one ends
# at a psptx_sync first stage (Gray pointers, handshake flags) or at FIFO
# words that those synchronizers qualify, so it is bounded to one cclk
# period, whatever the tree latencies, as in the lane's own constraints.

# cclk to pclk, bounded to one cclk period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks pclk]
# cclk to pclk, no hold relation
set_false_path -hold -from [get_clocks cclk] -to [get_clocks pclk]
