# Steady-state window of the workload run, as for lullaby_top: 120 sample groups inside the stream of the sixth line
include = "signoff/lullaby_top_2x2_base.toml"

# Each PE counts with its own window figure, that of the PE layout that both tops place (run power-2). No
# goal is set: the figures stand beside lullaby_top_window's.
[power]
from_ns = 212200
to_ns = 228520
macro_mw.lullaby_pe = 22.539
