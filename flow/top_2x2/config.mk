# lullaby_top_2x2 layout flow: the compact outline of lullaby_top
#
# The same netlist, constraints and PE views as lullaby_top; only the floorplan, pins, grid, clock tree and
# routing differ. doc/floorplan.rst derives the figures below from the wire counts.

DERIVATIVE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_FLOW := $(abspath $(DERIVATIVE_FLOW)/../top)
PROJECT := $(abspath $(DERIVATIVE_FLOW)/../..)

export DESIGN_NAME = lullaby_top
export DESIGN_NICKNAME = lullaby_top_2x2
export PLATFORM = ihp-sg13g2

# Netlist and constraints: those of lullaby_top
export SYNTH_NETLIST_FILES ?= $(PROJECT)/build/top/synth/lullaby_top.v
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export FLOW_CONSTRAINTS = $(TOP_FLOW)/flow.sdc

# Macro views, as for lullaby_top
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
# Two rows of two PEs with the top's strip between them. West channel 40.32 um, PE channels 29.76 um,
# east channel 40 um: 1969.6 um wide. Each PE row is 1205.82 um high and the strip 530 um: the core
# starts 21 sites and three rows in from the south-west corner and holds 4061 sites by 779 rows, and the
# die ends 9.8 um above it. The ADC stands outside the core, flush with the east die edge, so the flow's
# checks hold it to the die (FLOW_EDGE_MACROS).
export DIE_AREA = 0 0 1969.6 2965.76
export FLOW_EDGE_MACROS = adc_4ch12
export CORE_AREA = 10.08 11.34 1959.36 2955.96
export MAKE_TRACKS = $(PROJECT)/flow/common/tracks.tcl
export MACRO_PLACEMENT_TCL = $(DERIVATIVE_FLOW)/macros.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export MACRO_PLACE_HALO = 5 10
export IO_CONSTRAINTS = $(DERIVATIVE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export PDN_TCL = $(DERIVATIVE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(DERIVATIVE_FLOW)/analog.tcl

# Placement and scan
# Chain k runs from scan_in[k] on the west edge through the top's own flops into PE 0, whose scan_in[k]
# lies on its west edge in the west channel. The flops are stitched from west to east, so the chain leaves
# its pin for a flop close by and its long hop, back from the strip's east end to PE 0, stays inside the
# block. Stitched from east to west, the hop from the pin to the capture registers 1.6 mm away put the
# top view's scan_in hold arcs 5 ps off sign-off's timer, optimistic, since a view lumps that wire.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/pre_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_place.tcl

# Spare clusters
# Placed and fixed by flow/common/spares.tcl before global placement, on a staggered grid found from the
# floorplan alone: rows of sites SPARE_GRID_PITCH apart, every other row shifted by half a pitch and the rows
# spread over the height of the area where a cluster may stand, so that every point of that area lies within
# SPARE_GRID_REACH of a grid point and within SPARE_REACH (Manhattan) of a cluster once the sites are snapped
# to legal places. Clusters stay out of the macro halos, the ADC keep-out and the gaps of up to
# SPARE_CHANNEL_MAX beside the PEs. Where cells may stand beyond SPARE_REGISTER_REACH of every centre, soft
# placement blockages keep registers out. doc/floorplan.rst derives the pitch.
export SPARE_REACH = 200
export SPARE_GRID_PITCH = 280
# A cluster's placed centre can lie some 20 um from its site, and at 190 and 180 um a register was placed
# 203 um from one (the compact outline on the PE's release views), so both reaches leave 30 um here.
export SPARE_GRID_REACH = 170
export SPARE_REGISTER_REACH = 170
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_ADC_KEEPOUT = 40
export SPARE_CHANNEL_MAX = 70
export SPARE_ADC_COLUMN = 1

# Timing-driven global placement, since the clusters no longer depend on where the registers land
export GPL_TIMING_DRIVEN = 1

# Core reset tree
# flow/top/reset_tree.tcl places the core reset synchronizer where its farthest load is nearest and builds
# its distribution after global placement: groups of at most RESET_TREE_FANOUT pins, leaves of
# RESET_TREE_LEAF_CELL and every level above of RESET_TREE_TRUNK_CELL. Each PE's rst_n pin has a leaf of its
# own, since its antenna diode joins the net before routing.
export RESET_TREE_FANOUT = 8
export RESET_TREE_LEAF_CELL = sg13g2_buf_8
export RESET_TREE_TRUNK_CELL = sg13g2_buf_16

export FLOW_UNTIMED_PORTS = adc_vin* axi_aclk
export SCAN_CHAIN_TAILS = u_pe0/scan_in[0] u_pe0/scan_in[1] u_pe0/scan_in[2] u_pe0/scan_in[3]
export SCAN_NOT_LAST = *.stage_first*
# Each chain starts on a register of the ungated clk tree: the view writer times scan_in's hold arc at an
# axi_clk or adc_clk register behind the clock muxes up to 22 ps optimistic, which the views check refuses
export SCAN_NOT_FIRST = u_axi_slave.* u_capture.* u_clock_gen.* u_bridge.core_* u_bridge.pending$$*
export SCAN_EAST_TO_WEST = 0

# Repair
# As in lullaby_top: setup repair works on every path under SETUP_SLACK_MARGIN in the flow's own timer, so
# that the staging logic's pointer compare does not stay the top's worst path at sizes chosen for area.
export SETUP_SLACK_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# As in lullaby_top: the tree honours the PE clock pins' insertion delay from the PE's timing view, the
# staging SRAM clock pins are hung on the register tree SRAM_CLOCK_LEAD ahead of their read registers, and
# the delay cell goes in front of axi_aclk after the tree. The input ports' nets are held from the tree on.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 0.25
export CTS_ACLK_DELAY_CELL = sg13g2_dlygate4sd3_1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(DERIVATIVE_FLOW)/post_cts.tcl

# Routing
# Signals at or below TopMetal1, TopMetal2 for supplies only. The keep-out's obstructions from macros.tcl
# stay in the database through detailed routing.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(PROJECT)/flow/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(DERIVATIVE_FLOW)/pre_grt.tcl

# Finishing, as in lullaby_top
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
PE_GDS ?= $(PROJECT)/build/pe/lullaby_pe.gds
export ADDITIONAL_GDS = $(abspath $(PE_GDS)) \
                        $(PROJECT)/build/adc/adc_4ch12.gds \
                        $(SRAM_REF)/gds/$(STAGE_SRAM).gds

# ECO margins, as in lullaby_top
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
export ECO_SLEW_MARGIN = 10

# ECO 2
# A net that reaches a spare farther than this from its driver (um) is carried by spare buffers, each hop
# about this long and never over twice it, which keeps the slew of a BUF_4 hop under the kit's limit at the slow corner
export ECO2_REPEAT_SPAN = 500
# The kit's fanout limit. A tapped net that already drives this many pins gives its signal through a buffer
# that it drives.
export ECO2_MAX_FANOUT = 8
