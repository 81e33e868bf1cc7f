# Idle tail of the datapath run: program loaded, PEs started, ADC clocked, no sample and no AXI access
include = "signoff/lullaby_pe_base.toml"

[power]
workload = "test=datapath"
from_ns = 356100
to_ns = 358550
