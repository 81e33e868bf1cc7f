# lullaby_pe_1k, the long-line derivative's PE, hardened once and placed four times at its top
FLOW_PE := $(abspath $(dir $(DESIGN_CONFIG)))
FLOW_COMMON := $(abspath $(FLOW_PE)/../common)

export DESIGN_NAME = lullaby_pe_1k
export DESIGN_NICKNAME = lullaby_pe_1k
export PLATFORM = ihp-sg13g2

# Constraints
export SDC_FILE = $(FLOW_PE)/flow.sdc

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Floorplan
# The outline is derived in the floorplan document (Top floorplan and clocking, Long-line derivative):
# cells and macros at 56% of the core, with the base PE's margins, and the width that gives the top its
# 2.2:1 row.
export DIE_AREA = 0 0 1001.28 1338.12
export CORE_AREA = 4.80 3.78 996.48 1334.34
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
# The tree is the base PE's: leaves of at most 8 pins, the slew aim of 140 ps at slow and no skew on
# purpose. The three SRAMs are taken off the clock while it is built and hung back on it. The program SRAM
# keeps the base's lead of 0.25 ns. The data SRAMs read in 7.25 to 7.55 ns at slow and get a lead of their
# own, aimed at 0.55 ns, and the flow stops after the tree if either lead is under 0.41 ns (derived in the
# same section).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 0.25
export SRAM_CLOCK_DATA_LEAD = 0.55
export SRAM_CLOCK_DATA_NEED = 0.41
export PRE_CTS_TCL = $(FLOW_PE)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_PE)/post_cts.tcl
export FLOW_CONSTRAINTS = $(FLOW_PE)/flow.sdc

# Routing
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
