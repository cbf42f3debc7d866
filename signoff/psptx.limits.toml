# Phuket-PSPTX top level: limits from the specification

kind = "block"
kit = "asap7"
# planned size of the top's own logic is about 19,000 cells; the ceiling is twice that
cells = 38000

[limits]
# static IR drop of 3% per rail, shared 1.5% lane and 1.5% top, since the drops add
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
# SRAM power counted for IR drop
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_256x34 = 1.0

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "sclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# north edge: ingress stream and credit returns
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# south edge: egress AXI4-Stream
[[timing.port]]
name = "eg_tready"
modes = ["func"]
input_ns = [0.0, 0.56]

[[timing.port]]
name = "eg_*"
modes = ["func"]
output_ns = [0.0, 0.5]

# west edge: AXI4-Lite on aclk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# eight lanes keep the 100 GbE port full at 1,500-byte packets
[[goal]]
figure = "bench_port_gbps"
min = 100.0

# outline at RTL freeze: the 6:1 strip at which the lanes start at 52% of
# their own outline and the top at 52% after SRAMs and halos, from the
# synthesized cell areas of the frozen RTL (about 110,700 um2 with one SRAM
# row; the bound allows for the halos of another SRAM arrangement, and the
# top's own utilization check holds the 52%)
[[goal]]
figure = "die_area_um2"
max = 111500.0
