# Idle tail of the datapath run, as for lullaby_pe_1k: program loaded, PEs started, ADC clocked, no sample and
# no AXI access
include = "signoff/lullaby_top_1k.toml"

# Each PE counts with its own idle figure, that of the PE layout that the top places. No goal is set: the
# figures stand beside lullaby_top_idle's.
[power]
workload = "test=datapath"
from_ns = 360180
to_ns = 362630
macro_mw.lullaby_pe_1k = 5.7716
