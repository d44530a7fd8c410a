include = ["signoff/tsb_top.limits.toml", "signoff/tsb_top_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/tsb_top/synth.v"
def = "build/tsb_top/final/tsb_top.def"
gds = "build/tsb_top/final/tsb_top.gds"

[[macro]]
name = "tsb_part"
lef = "build/tsb_part/views/tsb_part.lef"
gds = "build/tsb_part/final/tsb_part.gds"
lib = { slow = "build/tsb_part/views/tsb_part_ss.lib", fast = "build/tsb_part/views/tsb_part_ff.lib", typical = "build/tsb_part/views/tsb_part_tt.lib" }
