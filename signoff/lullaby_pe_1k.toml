# Processing element of the long-line derivative. Like the compact outline's top, it has no power goal of its
# own: its figures stand beside lullaby_pe's.
include = "signoff/lullaby_pe_1k.limits.toml"
design = "designs/lullaby_pe_1k.json"

[files]
synth = "build/pe_1k/synth/lullaby_pe_1k.v"
def = "build/pe_1k/lullaby_pe_1k.def"
gds = "build/pe_1k/lullaby_pe_1k.gds"

[[mode]]
name = "func"
sdc = ["constraints/lullaby_pe_1k.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lullaby_pe_1k.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# The PE is tested where it stands, in the top's bench, which also holds the staging SRAMs.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# Resets in test mode at the PE's own pins, which the top's bench can't see; make tb-1k writes the copy
[[extra_bench]]
top = "pe_test_mode_tb"
files = ["tests/pe/link_sender.sv", "tests/pe/link_receiver.sv", "build/long_lines/pe/pe_test_mode_tb.sv"]

# Port budgets as the base PE's: every port is registered on both sides of a channel of at most 30 um
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 4.5]
output_ns = [-0.1, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10.0
against = "mean"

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
