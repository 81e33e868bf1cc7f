include = ["signoff/lullaby_top_2x2.limits.toml", "signoff/lullaby_top_common.toml", "signoff/lullaby_top_2x2_supplies.toml"]
design = "designs/lullaby_top.json"

[files]
synth = "build/top/synth/lullaby_top.v"
def = "build/top_2x2/lullaby_top_2x2.def"
gds = "build/top_2x2/lullaby_top_2x2.gds"
