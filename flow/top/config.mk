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
export MACRO_PLACE_HALO = 5 10
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/analog.tcl

# Placement and scan
# Chain k runs from scan_in[k] through the top's own flops into PE 0, whose scan_in[k] is its tail. The
# flops are stitched from east to west, so that each chain ends in the west margin beside PE 0's scan pins
# and the long hop across the die comes at its head, from the scan_in pin.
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
export SPARE_GRID_REACH = 190
export SPARE_REGISTER_REACH = 180
export SPARE_HALO = $(MACRO_PLACE_HALO)
export SPARE_ADC_KEEPOUT = 40
export SPARE_CHANNEL_MAX = 70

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

# Ports that the flow's timing check passes over: the analog inputs reach only the ADC's VIN pins, which
# have no timing arcs, and axi_aclk carries the forwarded clock itself.
export FLOW_UNTIMED_PORTS = adc_vin* axi_aclk
export SCAN_CHAIN_TAILS = u_pe0/scan_in[0] u_pe0/scan_in[1] u_pe0/scan_in[2] u_pe0/scan_in[3]
export SCAN_NOT_LAST = *.stage_first*
# Each chain starts on a register of the ungated clk tree: the view writer times scan_in's hold arc at an
# axi_clk or adc_clk register behind the clock muxes up to 22 ps optimistic, which the views check refuses
export SCAN_NOT_FIRST = u_axi_slave.* u_capture.* u_clock_gen.* u_bridge.core_* u_bridge.pending$$*
export SCAN_EAST_TO_WEST = 1

# Repair
# Setup repair after placement and after the tree works on every path under SETUP_SLACK_MARGIN in the flow's
# own timer. The staging logic's pointer compare (read_ptr to zeros_owed) is about 30 cells of minimum size,
# and without a margin repair leaves it at the flow's +0.55 ns, +0.69 ns at sign-off.
export SETUP_SLACK_MARGIN = 0.6
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# Clock tree
# The tree builder honours the PE clock pin's insertion delay from its timing view, so the trunk reaches
# the four PE pins first and the top's registers that much later. The staging SRAM clock pins are taken
# off clk while the tree is built and hung back on the register tree SRAM_CLOCK_LEAD ahead of their read
# registers. Leaves drive at most 8 pins, the kit's fanout limit. The buffer distance, slew aim and skew
# are the builder's own: most of this tree delays the top's registers to the PE's insertion delay, and the
# PE's slew aim of 140 ps took 0.03 mW off the top, lost 0.38 ns of setup slack and added 123 hold buffers
# (run power-2). Port budgets count from the tree's mean arrival, so the constraints are read again once
# it is built. CTS_ACLK_DELAY_CELL goes in front of the axi_aclk pin after the tree. The lead aims at
# 0.45 ns because the read of u_stage0 comes next after the staging logic: it had +0.70 ns in release 1.4
# with a lead of 0.03 ns, and the macro's inputs have several ns to give.
export CTS_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 0.45
export CTS_ACLK_DELAY_CELL = sg13g2_dlygate4sd3_1
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl

# Routing
# Signals stay at or below TopMetal1, TopMetal2 carries supplies only. The keep-out's obstructions from
# macros.tcl stay in the database through detailed routing. pre_grt.tcl gives Metal2 and Metal3 a little
# more capacity and places the antenna diodes at the PE boundary before global routing.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(PROJECT)/flow/common/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_grt.tcl

# Finishing
# Plain fill cells only, because the kit's decap cells break rule M1.b beside routed wires. The GDS takes
# the PE from its own flow, the ADC from views/adc_4ch12 (make adc-gds) and the staging SRAMs from the kit.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
PE_GDS ?= $(PROJECT)/build/pe/lullaby_pe.gds
export ADDITIONAL_GDS = $(abspath $(PE_GDS)) \
                        $(PROJECT)/build/adc/adc_4ch12.gds \
                        $(SRAM_REF)/gds/$(STAGE_SRAM).gds

# ECO
# Margins of the last repairs on the routed top, timed on wires extracted as sign-off extracts them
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
