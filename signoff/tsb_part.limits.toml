# one processing-block partition, hardened once and placed four times

kind = "block"
kit = "asap7"
cells = 52000                      # twice the estimate of 26,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"                   # a third of the M6 tracks stay free for the top
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_128x64 = 3.0

# core clock, 1.067 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# partition outline fixed at RTL freeze: 123.84 x 185.76 um, a 2:3 rectangle at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 23005
