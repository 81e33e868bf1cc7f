# Idle tail of the datapath run, as for lullaby_top: program loaded, PEs started, ADC clocked, no sample and no AXI access
include = "signoff/lullaby_top_2x2_base.toml"

# Each PE counts with its own idle figure, that of the PE layout that both tops place (run power-2). No goal
# is set: the figures stand beside lullaby_top_idle's.
[power]
workload = "test=datapath"
from_ns = 356100
to_ns = 358550
macro_mw.lullaby_pe = 5.754
