# Steady-state window of the workload run: 120 sample groups inside the stream of the sixth line
include = "signoff/lullaby_top_base.toml"

# Sign-off counts each PE with its own run's figure, which is the whole run's, so the PE's figure in this
# window stands here. It must be the PE's window figure of the same layout (runs power-2 and v1.2-3).
[power]
from_ns = 212200
to_ns = 228520
macro_mw.lullaby_pe = 22.539

# In all, 5% below release 1.1's 117.20 mW in the same window (run power-1)
[[goal]]
figure = "power_mw"
max = 111.34
