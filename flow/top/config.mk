# lullaby_top layout flow

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME = lullaby_top
export DESIGN_NICKNAME = lullaby_top
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/top/synth/lullaby_top.v
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export FLOW_CONSTRAINTS = $(TOP_FLOW)/flow.sdc

# Macro views
# The PE is a hardened block. Its abstract comes from the PE flow, and PE_VIEWS can point elsewhere
# while that flow has not written one.
PE_VIEWS ?= build/pe/views
PE_VIEW_DIR = $(abspath $(PE_VIEWS))
ADC_VIEWS = $(PROJECT)/views/adc_4ch12
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STAGE_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(SRAM_REF)/lef/$(STAGE_SRAM).lef \
                         $(ADC_VIEWS)/adc_4ch12.lef \
                         $(PE_VIEW_DIR)/lullaby_pe.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_REF)/lib/$(STAGE_SRAM)_slow_1p08V_125C.lib \
                              $(ADC_VIEWS)/adc_4ch12_slow_1p08V_125C.lib \
                              $(PE_VIEW_DIR)/lullaby_pe_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_REF)/lib/$(STAGE_SRAM)_fast_1p32V_m55C.lib \
                              $(ADC_VIEWS)/adc_4ch12_fast_1p32V_m40C.lib \
                              $(PE_VIEW_DIR)/lullaby_pe_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_REF)/lib/$(STAGE_SRAM)_typ_1p20V_25C.lib \
                             $(ADC_VIEWS)/adc_4ch12_typ_1p20V_25C.lib \
                             $(PE_VIEW_DIR)/lullaby_pe_typ.lib
export CORNERS = slow fast

# Floorplan
# The die is 3930 x 1786.4 um (2.2:1), set by the PE row. The core starts 21 sites and three rows in
# from the south-west corner and holds 8145 sites by 467 rows.
export DIE_AREA = 0 0 3930 1786.4
export CORE_AREA = 10.08 11.34 3919.68 1776.60
export MAKE_TRACKS = $(PROJECT)/flow/common/tracks.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export MACRO_PLACE_HALO = 10 10
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/analog.tcl

# Placement and scan
# Chain k runs from scan_in[k] through the top's own flops into PE 0, whose scan_in[k] is its tail.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/analog_inputs.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/post_global_place.tcl

# Ports that the flow's timing check passes over: the analog inputs reach only the ADC's VIN pins, which
# have no timing arcs, and axi_aclk carries the forwarded clock itself.
export FLOW_UNTIMED_PORTS = adc_vin* axi_aclk
export SCAN_CHAIN_TAILS = u_pe0/scan_in[0] u_pe0/scan_in[1] u_pe0/scan_in[2] u_pe0/scan_in[3]
export SCAN_NOT_LAST = *.stage_first*

# Repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# Port budgets count from the tree's mean arrival, so the constraints are read again once it is built.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/common/post_cts.tcl

# Routing layers
# Signals stay at or below TopMetal1, TopMetal2 carries supplies only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(PROJECT)/flow/common/fastroute.tcl
