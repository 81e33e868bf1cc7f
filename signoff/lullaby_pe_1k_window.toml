# Steady-state window of the workload run: 120 sample groups inside the stream of the sixth line of 1024
# pixels, placed in that line as lullaby_pe_window's is in the base's sixth line
include = "signoff/lullaby_pe_1k.toml"

[power]
from_ns = 412392
to_ns = 428712
