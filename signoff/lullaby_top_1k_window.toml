# Steady-state window of the workload run, as for lullaby_pe_1k: 120 sample groups inside the stream of the
# sixth line of 1024 pixels
include = "signoff/lullaby_top_1k.toml"

# Each PE counts with its own window figure, that of the PE layout that the top places. No goal is set: the
# figures stand beside lullaby_top_window's.
[power]
from_ns = 412392
to_ns = 428712
macro_mw.lullaby_pe_1k = 22.946
