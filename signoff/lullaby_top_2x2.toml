# Whole workload run. The derivative has no power goal of its own: its figures stand beside lullaby_top's.
include = "signoff/lullaby_top_2x2_base.toml"
