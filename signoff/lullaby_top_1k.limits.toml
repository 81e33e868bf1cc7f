# Lullaby-SPA top level of the long-line derivative: lines of up to 1024 pixels, four lullaby_pe_1k partitions in the row outline.
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 9,000 cells of the top's own logic; the PEs are counted at their own level.
cells = 18000

# The 2% static drop on VDD is shared between the levels: 1% at the top, the same bar on AVDD.
[limits]
ir_drop_pct = 1.0

# The top routes signals to TopMetal1 and owns TopMetal2.
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Divided clocks come first, since the first entry that matches binds.
[[timing.clock]]
name = ["axi_clk", "axi_aclk"]
modes = ["func"]
period_ns = 17.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 136.0
uncertainty_ns = [0.05, 0.25]

# Core clock, 117.6 MHz.
[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 8.5
uncertainty_ns = [0.05, 0.25]

# Scan shift at 25 MHz, with every register on clk.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# AXI4-Lite slave, on axi_clk.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Result stream from PE 3, on clk.
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Any other functional port gets 40% of its clock's period outside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan ports in shift: 40% of the 40 ns shift period outside.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained workload at the ADC's 29.4 Msample/s: issue slots filled, and no sample lost.
[[goal]]
figure = "bench_issue_fill_pct"
min = 85.0

[[goal]]
figure = "bench_overrun_samples"
max = 0

# A 2.2:1 rectangle set by the row of four PEs, about 4,217 x 1,917 um (8.08 mm2); a ceiling until the outline is fixed at the derivative's RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 8400000

[[goal]]
figure = "die_aspect_ratio"
value = "max(die_width_um, die_height_um) / min(die_width_um, die_height_um)"
min = 2.19
max = 2.21
