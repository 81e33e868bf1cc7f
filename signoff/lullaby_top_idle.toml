# Idle tail of the datapath run: program loaded, PEs started, ADC clocked, no sample and no AXI access
include = "signoff/lullaby_top_base.toml"

[power]
workload = "test=datapath"
from_ns = 356100
to_ns = 358550
# The PE's figure in the same span of the same layout (run power-2), as in the window variant
macro_mw.lullaby_pe = 5.754
