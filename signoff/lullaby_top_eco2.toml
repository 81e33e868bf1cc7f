include = ["signoff/lullaby_top.limits.toml", "signoff/lullaby_top_common.toml", "signoff/lullaby_top_supplies.toml"]
name = "lullaby_top_eco2"
design = "build/eco2/src/designs/lullaby_top.json"

[files]
synth = "build/eco2/synth/lullaby_top.v"
def = "build/eco2/lullaby_top/lullaby_top.def"
gds = "build/eco2/lullaby_top/lullaby_top.gds"
