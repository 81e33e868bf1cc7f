# What every top-level layout of lullaby_top shares: modes, macros and the netlist's exceptions

[vars]
pe_views = "build/pe/views"
pe_gds = "build/pe/lullaby_pe.gds"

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
gds = "$pe_gds"
lib = { slow = "$pe_views/lullaby_pe_slow.lib", typical = "$pe_views/lullaby_pe_typ.lib", fast = "$pe_views/lullaby_pe_fast.lib" }

[[timing.analog_port]]
name = ["adc_vin*"]
reason = "Analog sensor inputs, wired straight to the ADC's VIN pins, which have no timing arcs."

# Scan muxes and chains are added after synthesis, so the netlist is compared in functional mode. The
# stitch hands each chain from the top's last flop to PE 0's scan_in pin, which the RTL joins to the port.
# Inside the PE, scan_in feeds only the scan data of its first flops, so with scan_en at 0 that pin is held at
# 0 on both sides.
[[inserted]]
hold = { scan_en = 0, "u_pe0/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The layout swaps every flop for a scan flop and stitches the top's flops from scan_in into PE 0."

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "Every access is a whole 32-bit word, so the byte offset bits 1:0 of an AXI address are never decoded."

# The slave's take and response registers and the bridge's copy of rst_n read the pins at the first edge
# that samples them low, on paths that the SDC times as synchronous inputs. Each take decision is one
# register, so a pin driven without regard to clk can move a decision by one edge but never splits it
# between two registers.
[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
to = ["u_axi_slave.*", "u_bridge.core_pin_was_low*"]
modes = ["func"]
reason = "Reset pins read one edge ahead of their synchronizers, so that no response or handshake falls on an edge at which the domain behind it is in reset."

# Each reset pin is sampled by its own two-stage synchronizer, whose stages the two pins clear only
# while both are low. Shift mode only shifts the chains and is not searched for crossings, and both pins
# are held high there.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "Board resets, asserted and released at any time and synchronized in clock_gen."

# The project's protocol bench: lines cut short and restarted, also while pixels are dropped, short AXI
# resets with a response waiting, and requests offered around a core reset. It catches mutants of that
# logic, which the main bench never reaches.
[[extra_bench]]
top = "top_protocol_tb"
files = ["tests/top_protocol/top_protocol_tb.sv"]
plusargs = ["+test=restart", "+test=restart_overrun", "+test=restart_twice", "+test=axi_reset", "+test=core_reset"]
timescale = "1ns/1ps"
