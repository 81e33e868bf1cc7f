include = "signoff/lullaby_top.limits.toml"
design = "designs/lullaby_top.json"

[vars]
pe_views = "build/pe/views"
pe_results = "build/pe/flow/results/ihp-sg13g2/lullaby_pe/base"
top_results = "build/top/flow/results/ihp-sg13g2/lullaby_top/base"

[files]
synth = "build/top/synth/lullaby_top.v"
def = "build/top/lullaby_top.6_final.def"
gds = "$top_results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lullaby_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lullaby_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "adc_4ch12"
lef = "views/adc_4ch12/adc_4ch12.lef"
gds = "build/adc/adc_4ch12.gds"
lib = { slow = "views/adc_4ch12/adc_4ch12_slow_1p08V_125C.lib", typical = "views/adc_4ch12/adc_4ch12_typ_1p20V_25C.lib", fast = "views/adc_4ch12/adc_4ch12_fast_1p32V_m40C.lib" }
model = ["views/adc_4ch12/adc_4ch12_stim.sv", "views/adc_4ch12/adc_4ch12.sv"]

# The PE is hardened once and placed four times, with views from its own flow.
[[macro]]
name = "lullaby_pe"
lef = "$pe_views/lullaby_pe.lef"
gds = "$pe_results/6_final.gds"
lib = { slow = "$pe_views/lullaby_pe_slow.lib", typical = "$pe_views/lullaby_pe_typ.lib", fast = "$pe_views/lullaby_pe_fast.lib" }

[[timing.analog_port]]
name = ["adc_vin*"]
reason = "Analog sensor inputs, wired straight to the ADC's VIN pins, which have no timing arcs."

# Scan muxes and chains are added after synthesis, so the netlist is compared in functional mode.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for a scan flop and stitches the top's flops from scan_in into PE 0."

# Each reset pin is sampled by its own two-stage synchronizer, whose stages the two pins clear only
# while both are low. In shift mode the synchronizers are bypassed and both pins are held high.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "Board resets, asserted and released at any time and synchronized in clock_gen."

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "Held inactive by case analysis in shift mode, where test_mode bypasses the synchronizers."
