include = "signoff/lullaby_pe.limits.toml"
design = "designs/lullaby_pe.json"

[files]
synth = "build/pe/synth/lullaby_pe.v"
def = "build/pe/lullaby_pe.def"
gds = "build/pe/lullaby_pe.gds"

[[mode]]
name = "func"
sdc = ["constraints/lullaby_pe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lullaby_pe.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# The PE is tested where it stands, in the top's bench, which also holds the staging SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Resets in test mode at the PE's own pins, which the top's bench can't see
[[extra_bench]]
top = "pe_test_mode_tb"
files = ["tests/pe/link_sender.sv", "tests/pe/link_receiver.sv", "tests/pe/pe_test_mode_tb.sv"]

# Cases of the clock gates that no top-level run reaches: data SRAM reads across a pop stall, a LOOP in a
# JUMP delay slot and words after a HALT
[[extra_bench]]
top = "pe_gating_tb"
files = ["tests/pe/link_sender.sv", "tests/pe/link_receiver.sv", "tests/pe/pe_gating_tb.sv"]

# Port budgets, derived in doc/pe_budgets.rst: every port is registered on both sides of a channel of at
# most 30 um, and each side gets 3.75 ns of the 8.5 ns period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 4.5]
output_ns = [-0.1, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

# Scan ports in shift: 40% of the 40 ns shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.1, 16.0]
output_ns = [-0.1, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin after the floorplan and chains them by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the PE has no clock mux or reset bypass; test_mode reaches the PE only so that both levels have the same scan ports"
