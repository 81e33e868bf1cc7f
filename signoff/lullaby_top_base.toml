include = ["signoff/lullaby_top.limits.toml", "signoff/lullaby_top_common.toml", "signoff/lullaby_top_supplies.toml"]
design = "designs/lullaby_top.json"

[files]
synth = "build/top/synth/lullaby_top.v"
def = "build/top/lullaby_top.def"
gds = "build/top/lullaby_top.gds"
