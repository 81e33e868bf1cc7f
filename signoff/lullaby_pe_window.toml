# Steady-state window of the workload run: 120 sample groups inside the stream of the sixth line
include = "signoff/lullaby_pe.toml"

[power]
from_ns = 212200
to_ns = 228520
