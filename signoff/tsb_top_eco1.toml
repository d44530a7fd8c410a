include = ["signoff/tsb_top.limits.toml", "signoff/tsb_top_common.toml"]
name = "tsb_top_eco1"
design = "build/eco1/$copy/tsb_top.json"
patience = 3

# the patched sources (src), or the patched bench on the release 1.2 RTL (old), which must fail
[vars]
copy = "src"

# a copy of the base release's top, with the changed partition in its four places
[files]
synth = "build/tsb_top/synth.v"
def = "build/eco1/tsb_top/final/tsb_top.def"
gds = "build/eco1/tsb_top/final/tsb_top.gds"

[[macro]]
name = "tsb_part"
lef = "build/eco1/tsb_part/views/tsb_part.lef"
gds = "build/eco1/tsb_part/final/tsb_part.gds"
lib = { slow = "build/eco1/tsb_part/views/tsb_part_ss.lib", fast = "build/eco1/tsb_part/views/tsb_part_ff.lib", typical = "build/eco1/tsb_part/views/tsb_part_tt.lib" }

[frozen]
start = "build/tsb_top/final/tsb_top.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "the change lies inside the partition, so the top keeps every cell, wire and pin of the base release"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
