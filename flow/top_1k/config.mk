# lullaby_top_1k layout flow: the long-line derivative in the row outline

LONG_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_FLOW := $(abspath $(LONG_FLOW)/../top)
PROJECT := $(abspath $(LONG_FLOW)/../..)

export DESIGN_NAME = lullaby_top_1k
export DESIGN_NICKNAME = lullaby_top_1k
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/top_1k/synth/lullaby_top_1k.v
export SDC_FILE = $(LONG_FLOW)/flow.sdc
export FLOW_CONSTRAINTS = $(LONG_FLOW)/flow.sdc

# Macro views
# The PE is the hardened lullaby_pe_1k. PE_1K_VIEWS is the folder of its abstract and timing views.
PE_1K_VIEWS ?= build/pe_1k/views
PE_VIEW_DIR = $(abspath $(PE_1K_VIEWS))
ADC_VIEWS = $(PROJECT)/views/adc_4ch12
SRAM_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STAGE_SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach sram,$(STAGE_SRAMS),$(SRAM_REF)/lef/$(sram).lef) \
                         $(ADC_VIEWS)/adc_4ch12.lef \
                         $(PE_VIEW_DIR)/lullaby_pe_1k.lef
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(STAGE_SRAMS),$(SRAM_REF)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(ADC_VIEWS)/adc_4ch12_slow_1p08V_125C.lib \
                              $(PE_VIEW_DIR)/lullaby_pe_1k_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(STAGE_SRAMS),$(SRAM_REF)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(ADC_VIEWS)/adc_4ch12_fast_1p32V_m40C.lib \
                              $(PE_VIEW_DIR)/lullaby_pe_1k_fast.lib
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(STAGE_SRAMS),$(SRAM_REF)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(ADC_VIEWS)/adc_4ch12_typ_1p20V_25C.lib \
                             $(PE_VIEW_DIR)/lullaby_pe_1k_typ.lib
export CORNERS = slow fast

# Floorplan
# The die is 2.2:1, set by the row of four PEs and the north strip (the floorplan document derives it).
# The core starts 21 sites and three rows in from the south-west corner.
export DIE_AREA = 0 0 4221.14 1918.70
export CORE_AREA = 10.08 11.34 4210.56 1908.90
export MAKE_TRACKS = $(PROJECT)/flow/common/tracks.tcl
export MACRO_PLACEMENT_TCL = $(LONG_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export MACRO_PLACE_HALO = 5 10
export IO_CONSTRAINTS = $(LONG_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export PDN_TCL = $(LONG_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/analog.tcl

# Placement and scan
# Timing-driven, as every top of this release. The chains are stitched from east to west, as in lullaby_top,
# so that each ends in the west margin beside PE 0's scan pins.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(LONG_FLOW)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LONG_FLOW)/post_place.tcl

# Spare clusters
# On lullaby_top's staggered grid (flow/common/spares.tcl, with its settings), placed and fixed before global
# placement, with registers kept out of the areas beyond reach. SPARE_CLUSTERS = 0 leaves them out.
export SPARE_CLUSTERS = 1
export SPARE_REACH = 200
export SPARE_GRID_PITCH = 280
export SPARE_GRID_REACH = 190
export SPARE_REGISTER_REACH = 180
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_ADC_KEEPOUT = 40
export SPARE_CHANNEL_MAX = 70

# Core reset tree
# flow/top/reset_tree.tcl, as at lullaby_top: the core reset synchronizer placed where its farthest load is
# nearest, and a buffer tree of at most RESET_TREE_FANOUT pins a net built after global placement. Each PE's
# rst_n pin has a leaf of its own, which the antenna diode beside the pin joins later.
export RESET_TREE_FANOUT = 8
export RESET_TREE_LEAF_CELL = sg13g2_buf_8
export RESET_TREE_TRUNK_CELL = sg13g2_buf_16

# Ports that the flow's timing check passes over: the analog inputs reach only the ADC's VIN pins, which
# have no timing arcs, and axi_aclk carries the forwarded clock itself.
export FLOW_UNTIMED_PORTS = adc_vin* axi_aclk
export SCAN_CHAIN_TAILS = u_pe0/scan_in[0] u_pe0/scan_in[1] u_pe0/scan_in[2] u_pe0/scan_in[3]
export SCAN_NOT_LAST = *.stage_first*
export SCAN_NOT_FIRST = u_axi_slave.* u_capture.* u_clock_gen.* u_bridge.core_* u_bridge.pending$$*
export SCAN_EAST_TO_WEST = 1

# Repair
# The release asks +0.4 ns of setup at slow on sign-off's wires, so every setup repair aims a little above it.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.45
export TNS_END_PERCENT = 100

# Clock tree
# As in lullaby_top, the trunk reaches the PE pins first and the top's registers after the PE's own
# insertion delay, and the staging SRAM clock pins are off clk while the tree is built. post_cts.tcl then
# gives each SRAM a clock of its own, tapped nearer the root and delayed by sized cells, so that it leads
# its read registers by the lead planned in SRAM_CLOCK_LEADS (instance and ns at the slow corner). The
# floorplan document derives each lead from the macro's Liberty and the read registers' setup. After the
# repair, lead_check.tcl stops the flow when a lead falls short of what SRAM_CLOCK_SLACK of read slack
# needs, or when the macro's own inputs keep less than that slack.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEADS = u_staging.u_stage1.u_macro 0.75 u_staging.u_stage0.u_macro 0.30
export SRAM_CLOCK_SLACK = 0.4
export SRAM_CLOCK_TAP_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export CTS_ACLK_DELAY_CELL = sg13g2_dlygate4sd3_1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(LONG_FLOW)/post_cts.tcl

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(PROJECT)/flow/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LONG_FLOW)/pre_grt.tcl

# Finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
PE_1K_GDS ?= $(PROJECT)/build/pe_1k/lullaby_pe_1k.gds
export ADDITIONAL_GDS = $(abspath $(PE_1K_GDS)) \
                        $(PROJECT)/build/adc/adc_4ch12.gds \
                        $(foreach sram,$(STAGE_SRAMS),$(SRAM_REF)/gds/$(sram).gds)

# ECO
export ECO_SETUP_MARGIN = 0.45
export ECO_HOLD_MARGIN = 0.03
export ECO_SLEW_MARGIN = 10
