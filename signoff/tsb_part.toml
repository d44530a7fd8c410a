include = ["signoff/tsb_part.limits.toml", "signoff/tsb_part_common.toml"]
design = "designs/tsb_part.json"
patience = 3

[files]
synth = "build/tsb_part/synth.v"
def = "build/tsb_part/final/tsb_part.def"
gds = "build/tsb_part/final/tsb_part.gds"
