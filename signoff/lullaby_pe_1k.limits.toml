# Lullaby-SPA processing element of the long-line derivative: data SRAMs of 1024 words, one hardened partition placed four times.
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 17,500 cells of one PE.
cells = 35000

# The 2% static drop on VDD is shared between the levels: 1% inside the PE.
[limits]
ir_drop_pct = 1.0

# The PE routes signals to Metal5, with its grid on Metal5 and TopMetal1.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Scan shift at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Core clock, 117.6 MHz.
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

# Cells and macros at 56% utilization give a PE of at least 1.338 mm2, about 1,001 x 1,336 um; a ceiling until the outline is fixed at the derivative's RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 1380000
