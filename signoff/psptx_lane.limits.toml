# Phuket-PSPTX crypto lane: limits from the specification

kind = "block"
kit = "asap7"
# planned size is about 28,000 cells; the ceiling is twice that
cells = 56000

[limits]
# static IR drop of 3% per rail, shared 1.5% lane and 1.5% top, since the drops add
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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
name = "sclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# outline at RTL freeze: the lane starts at 52% of its core
# (74.304 x 133.920 um from the synthesized cell area of the frozen RTL)
[[goal]]
figure = "die_area_um2"
max = 9951.0
