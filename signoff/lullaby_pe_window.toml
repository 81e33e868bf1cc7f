# Steady-state window of the workload run: 120 sample groups inside the stream of the sixth line
include = "signoff/lullaby_pe_base.toml"

[power]
from_ns = 212200
to_ns = 228520

# 5% below release 1.1's 25.31 mW in the same window (run power-1)
[[goal]]
figure = "power_mw"
max = 24.04
