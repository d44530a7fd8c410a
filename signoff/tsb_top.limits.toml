# top level of the ray-query traversal state bank

kind = "block"
kit = "asap7"
cells = 32000                      # twice the estimate of 16,000

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 9.0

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

# vector register file
[[timing.port]]
name = "vrf_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ray-tracing unit and other functional ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# scan shift ports
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# throughput with step beats offered each cycle and operand reads every second cycle
[[goal]]
figure = "bench_step_in_per_kcycle"
min = 900

[[goal]]
figure = "bench_step_out_per_kcycle"
min = 900

[[goal]]
figure = "bench_operand_per_kcycle"
min = 450

# operand read latency without conflicts
[[goal]]
figure = "bench_operand_latency_cycles"
max = 10

# die outline fixed at RTL freeze: two partition outlines of 123.84 x 185.76 um with a 10.08 um
# channel between the columns, a 90.72 um central channel and the margins, 267.84 x 472.50 um
[[goal]]
figure = "die_area_um2"
max = 126555
