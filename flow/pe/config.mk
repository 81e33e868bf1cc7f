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
export DIE_AREA = 0 0 929.76 1338.12
export CORE_AREA = 4.80 3.78 924.96 1334.34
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
# Port budgets count from the tree's mean arrival, so the constraints are read again once it is built.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export FLOW_CONSTRAINTS = $(FLOW_PE)/flow.sdc
