# Idle tail of the datapath run: program loaded, PEs started, ADC clocked, no sample and no AXI access. The
# span stands where lullaby_pe_idle's does against the run's last line start, 4080 ns later than the base's.
include = "signoff/lullaby_pe_1k.toml"

[power]
workload = "test=datapath"
from_ns = 360180
to_ns = 362630
