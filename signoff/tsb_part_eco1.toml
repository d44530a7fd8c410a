include = ["signoff/tsb_part.limits.toml", "signoff/tsb_part_common.toml"]
name = "tsb_part_eco1"
design = "build/eco1/$copy/tsb_part.json"
patience = 3

# the patched sources (src), or the patched bench on the release 1.2 RTL (old), which must fail
[vars]
copy = "src"

[files]
synth = "build/eco1/tsb_part/synth.v"
def = "build/eco1/tsb_part/final/tsb_part.def"
gds = "build/eco1/tsb_part/final/tsb_part.gds"

# the change is made on the routed partition of the base release, whose rebuilt database is the start
[frozen]
start = "build/tsb_part/final/tsb_part.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a late functional change, made on the signed-off database: only its own gates are added, placed and routed, and the fill gives way where they stand"

[[goal]]
figure = "cells_added"
max = 200

# under 1% of the partition's 44,688 nets
[[goal]]
figure = "nets_rerouted"
max = 446
