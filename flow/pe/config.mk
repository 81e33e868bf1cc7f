# lullaby_pe, one hardened partition placed four times at the top
FLOW_PE := $(abspath $(dir $(DESIGN_CONFIG)))
FLOW_COMMON := $(abspath $(FLOW_PE)/../common)

export DESIGN_NAME = lullaby_pe
export DESIGN_NICKNAME = lullaby_pe
export PLATFORM = ihp-sg13g2

# Constraints
export SDC_FILE = $(FLOW_PE)/flow.sdc

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
# The outline is derived in doc/pe_budgets.rst: the program SRAM, its keep-out and the north pin gap
# set the width, and 56% utilization at the final cell area sets the height.
export DIE_AREA = 0 0 929.76 1205.82
export CORE_AREA = 4.80 3.78 924.96 1202.04
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = 10 20
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_PE)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_PE)/pins.tcl
export TAPCELL_TCL = $(FLOW_PE)/rows.tcl
export PDN_TCL = $(FLOW_PE)/pdn.tcl
export POST_PDN_TCL = $(FLOW_COMMON)/check_supply.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl

# Repair
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# Leaves drive at most 8 pins, the kit's fanout limit. All but 51 of the 2,651 registers sit behind the 71
# clock gates, so the tree above the gates is small and the one below each gate runs only while it is
# open. The tree was chosen by sign-off's power in the whole run and the steady-state window (run
# power-2). A buffer every 160 um, as in release 1.1, gave 750 buffers in 16 to 19 levels and 9.16 / 23.27
# mW; the builder's own spacing (800 um) 484 buffers in 7 to 8 levels and 9.09 / 23.30 mW, since it drives
# the registers at an 84 to 103 ps slew with large buffers. Aiming the leaves at 140 ps at the slow corner
# (about 105 ps at the typical one, against sign-off's 150 ps) with buffers up to 500 um apart gave 577
# smaller buffers in 8 to 9 levels, 1.27 to 1.34 ns of insertion delay, 73 ps of skew and 8.68 / 22.53 mW,
# with 2,100 um2 less cell area. No skew is planned on purpose. The three SRAMs are taken off the clock
# while the tree is built and hung back on it 0.25 ns ahead of their read registers, which the 6.4 to 6.6 ns
# read paths need more than anything else. Port budgets count from the tree's mean arrival, so the
# constraints are read again once it is built. The tree builder's own options are in tools/.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 0.25
export PRE_CTS_TCL = $(FLOW_PE)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_PE)/post_cts.tcl
export FLOW_CONSTRAINTS = $(FLOW_PE)/flow.sdc

# Routing
# Signals stay at Metal5 and below. The router repairs antennas after global and after detailed routing.
export MIN_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_PE)/pre_grt.tcl

# Finishing
# Plain fill cells only, because the kit's decap cells break rule M1.b beside routed wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ECO on the routed database
# Margins of the last repairs, which are timed on extracted wires: 50 ps of setup, 30 ps of hold and 10% of
# every slew and capacitance limit.
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
export ECO_SLEW_MARGIN = 10
