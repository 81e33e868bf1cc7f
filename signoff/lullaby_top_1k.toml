# Top of the long-line derivative. It has no power goal of its own: its figures stand beside lullaby_top's.
include = ["signoff/lullaby_top_1k.limits.toml", "signoff/lullaby_top_1k_common.toml", "signoff/lullaby_top_1k_supplies.toml"]
design = "designs/lullaby_top_1k.json"

[files]
synth = "build/top_1k/synth/lullaby_top_1k.v"
def = "build/top_1k/lullaby_top_1k.def"
gds = "build/top_1k/lullaby_top_1k.gds"
