# Tool commands and the rules that run them, included by the project's Makefile from the project root

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
PYTHON ?= python3
THREADS ?= 4
SEED ?= 1

KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_SLOW_LIB := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef

# RTL sources of a level, in the order of its design description
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
# Module bodies that the shells of both line lengths include
RTL_INCLUDES := $(wildcard rtl/*/*.svh)

# Per level: build area, macros (Liberty and LEF), constraints for synthesis and the flow's configuration
lullaby_pe_AREA := pe
lullaby_pe_LIBERTY := $(KIT_SLOW_LIB) $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
lullaby_pe_LEF := $(KIT_LEFS) $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(SRAM_DIR)/lef/$(sram).lef)
lullaby_pe_SDC := constraints/lullaby_pe.func.sdc
lullaby_pe_CONFIG := flow/pe/config.mk
lullaby_pe_FLOW_SDC := flow/pe/flow.sdc
lullaby_pe_RESETS := rst_n
lullaby_pe_THREADS := 8

# The PE's scripts by stage, so that an edit redoes only its own stage and those after it
lullaby_pe_FLOORPLAN_FILES := flow/pe/flow.sdc constraints/lullaby_pe.func.sdc flow/pe/macros.tcl flow/pe/pins.tcl \
	flow/pe/rows.tcl flow/pe/pdn.tcl flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/scan_swap.tcl \
	flow/common/check_supply.tcl
lullaby_pe_PLACE_FILES := flow/common/post_global_place.tcl flow/common/scan_stitch.tcl flow/common/flow_checks.tcl
lullaby_pe_CTS_FILES := flow/pe/pre_cts.tcl flow/pe/post_cts.tcl flow/common/post_cts.tcl
lullaby_pe_ROUTE_FILES := flow/pe/pre_grt.tcl

# laypnr's tree builder: leaves of at most 8 pins as the kit's fanout limit asks, and no skew on purpose
# (-max_skew 0), so that the branches behind the clock gates stay balanced against the rest and later repairs
# leave the tree alone. These options replace CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE of the level's
# configuration, so both are repeated here; flow/pe/config.mk gives the reason for the distance and the
# slew aim (-max_slew, in ns at the slow corner).
lullaby_pe_CTS_ARGS := -sink_clustering_size 8 -distance_between_buffers 500 -max_skew 0 -max_slew 0.14

# Settings of a level's configuration, grouped by the first stage that reads them. All others count for
# the floorplan.
PLACE_SETTINGS := PLACE_DENSITY|PRE_GLOBAL_PLACE_TCL|POST_GLOBAL_PLACE_TCL|SCAN_|SPARE_|GPL_|HOLD_SLACK_MARGIN|SETUP_SLACK_MARGIN|TNS_END_PERCENT|RESET_TREE_
CTS_SETTINGS := CTS_|SRAM_CLOCK_|PRE_CTS_TCL|POST_CTS_TCL|SKIP_CTS_REPAIR_TIMING
ROUTE_SETTINGS := GLOBAL_ROUTE|SKIP_INCREMENTAL_REPAIR|ANTENNA|DETAIL_ROUTE|DETAILED_ROUTE|FILL_CELLS|FILLCELL
FINISH_SETTINGS := USE_FILL|FINAL_REPORT|PWR_NETS|GND_NETS
ECO_SETTINGS := ECO_
ECO2_SETTINGS := ECO2_
LATER_SETTINGS := $(PLACE_SETTINGS)|$(CTS_SETTINGS)|$(ROUTE_SETTINGS)|$(FINISH_SETTINGS)|$(ECO_SETTINGS)|$(ECO2_SETTINGS)

.PHONY: FORCE
FORCE:

# Content stamp: $(1) stamp, $(2) files, $(3) command printing the settings. The stamp is rewritten only when
# the checksum changes, so a stage is redone when the content of its inputs changes, not when a file is
# merely touched.
define stamp_recipe
	@mkdir -p $(dir $(1))
	@{ cat $(2) /dev/null; $(3); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Settings lines of a configuration: those of one group, or all but the later groups
settings_of = grep -E '^ *export +($(2))' $(1) || true
settings_but = grep -Ev '^ *(\#|$$)' $(1) | grep -Ev '^ *export +($(LATER_SETTINGS))' || true

# Rules for one level; $(1) is its top module
define level_rules
$(1)_SOURCES ?= $$(call design_files,$(1))
$(1)_THREADS ?= $$(THREADS)
$(1)_BUILD := build/$$($(1)_AREA)
# A level that names its NETLIST lays out another level's netlist (a derivative): it has no synthesis or
# equivalence rules of its own.
ifndef $(1)_NETLIST
$(1)_NETLIST := $$($(1)_BUILD)/synth/$(1).v
$(1)_SYNTHESIZED := 1
endif
$(1)_RESULTS := $$(CURDIR)/$$($(1)_BUILD)/flow/results/ihp-sg13g2/$(1)/base
$(1)_STAMPS := $$($(1)_BUILD)/stamps
$(1)_FLOW_FILES := $$($(1)_CONFIG) $$(wildcard $$(dir $$($(1)_CONFIG))*.tcl $$(dir $$($(1)_CONFIG))*.sdc) constraints/$(1).func.sdc \
	$$(filter-out flow/common/report_placed.tcl flow/common/write_views.tcl flow/common/write_timing_netlist.tcl,$$(wildcard flow/common/*.tcl))
$(1)_FLOORPLAN_FILES ?= $$(filter-out $$($(1)_CONFIG),$$($(1)_FLOW_FILES))

# The stock flow on laypnr, from the netlist of gatesyn. The synthesis step of the flow is never run:
# make takes its two results as given (-o). FLOW_VARIANT picks another results folder.
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(CURDIR)/$$($(1)_CONFIG) WORK_HOME=$$(CURDIR)/$$($(1)_BUILD)/flow \
	OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$($(1)_THREADS) OR_SEED=$$(SEED) \
	SYNTH_NETLIST_FILES=$$(CURDIR)/$$($(1)_NETLIST) $$(if $$($(1)_CTS_ARGS),CTS_ARGS="$$($(1)_CTS_ARGS)") \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

ifdef $(1)_SYNTHESIZED
# Synthesis
$$($(1)_NETLIST): $$($(1)_SOURCES) $$(RTL_INCLUDES) $$($(1)_SDC) tools/synth.tcl designs/$(1).json
	@mkdir -p $$(dir $$@)
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$$@ SYNTH_REPORTS=$$($(1)_BUILD)/synth SYNTH_STAGES=$$($(1)_BUILD)/synth/stages \
	SYNTH_THREADS=$$($(1)_THREADS) SYNTH_LIBERTY="$$($(1)_LIBERTY)" SYNTH_LEF="$$($(1)_LEF)" \
	SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	SYNTH_RESETS="$$($(1)_RESETS)" \
	$$(GATESYN) tools/synth.tcl > $$($(1)_BUILD)/synth/synth.log 2>&1 || (tail -20 $$($(1)_BUILD)/synth/synth.log; exit 1)
	@grep -h 'FLOW-040' $$($(1)_BUILD)/synth/synth.log

# Cell count by module: the same synthesis with every module kept, for reports only
$$($(1)_BUILD)/counts/synth_cells.txt: $$($(1)_SOURCES) $$(RTL_INCLUDES) $$($(1)_SDC) tools/synth.tcl
	@mkdir -p $$(dir $$@)
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$$($(1)_BUILD)/counts/$(1).v SYNTH_REPORTS=$$($(1)_BUILD)/counts SYNTH_KEEP_HIERARCHY=1 \
	SYNTH_THREADS=$$($(1)_THREADS) SYNTH_LIBERTY="$$($(1)_LIBERTY)" SYNTH_LEF="$$($(1)_LEF)" \
	SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	SYNTH_RESETS="$$($(1)_RESETS)" \
	$$(GATESYN) tools/synth.tcl > $$($(1)_BUILD)/counts/synth.log 2>&1

# Equivalence of the netlist after global placement (scan stitched) with the RTL
$$($(1)_BUILD)/eqcheck/report.json: $$($(1)_RESULTS)/3_3_place_gp.odb tools/eqcheck.sh
	$$(SHELL) tools/eqcheck.sh $(1) $$($(1)_BUILD) $$($(1)_RESULTS)/3_3_place_gp.odb "$$($(1)_SOURCES)"
endif

# Content stamps of the layout stages
$$($(1)_STAMPS)/floorplan.sha: FORCE
	$$(call stamp_recipe,$$@,$$($(1)_FLOORPLAN_FILES),$$(call settings_but,$$($(1)_CONFIG)))
$$($(1)_STAMPS)/place.sha: FORCE
	$$(call stamp_recipe,$$@,$$($(1)_PLACE_FILES),$$(call settings_of,$$($(1)_CONFIG),$$(PLACE_SETTINGS)))
$$($(1)_STAMPS)/cts.sha: FORCE
	$$(call stamp_recipe,$$@,$$($(1)_CTS_FILES),$$(call settings_of,$$($(1)_CONFIG),$$(CTS_SETTINGS)); echo '$$($(1)_CTS_ARGS)')
$$($(1)_STAMPS)/route.sha: FORCE
	$$(call stamp_recipe,$$@,$$($(1)_ROUTE_FILES),$$(call settings_of,$$($(1)_CONFIG),$$(ROUTE_SETTINGS)))
$$($(1)_STAMPS)/finish.sha: FORCE
	$$(call stamp_recipe,$$@,,$$(call settings_of,$$($(1)_CONFIG),$$(FINISH_SETTINGS)))

# Floorplan, macros, pins, scan swap and power grid. A new netlist starts the layout afresh.
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_NETLIST) $$($(1)_STAMPS)/floorplan.sha
	mkdir -p $$($(1)_RESULTS)
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/[2-6]_*
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_FLOW_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) floorplan

# Global placement with the scan stitch and the flow's checks
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_STAMPS)/place.sha
	rm -f $$($(1)_RESULTS)/[3-6]_*
	$$($(1)_ORFS) $$($(1)_RESULTS)/3_3_place_gp.odb

# Repair, detailed placement and setup repair after placement. The clock tree starts from 3_place.odb,
# the detailed placement; 3_6 is the same with a first timing repair, for reports.
$$($(1)_RESULTS)/3_6_place_repair_timing.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	rm -f $$($(1)_RESULTS)/3_4_* $$($(1)_RESULTS)/3_5_* $$($(1)_RESULTS)/3_6_* $$($(1)_RESULTS)/3_place.* $$($(1)_RESULTS)/[4-6]_*
	$$($(1)_ORFS) place place_repair_timing

# Clock tree, with the constraints read again and repair after it
$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_6_place_repair_timing.odb $$($(1)_STAMPS)/cts.sha
	rm -f $$($(1)_RESULTS)/[4-6]_*
	$$($(1)_ORFS) do-4_1_cts do-4_cts

# Global route with repair and antenna diodes
$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_STAMPS)/route.sha
	rm -f $$($(1)_RESULTS)/5_* $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) do-5_1_grt

# Detailed route, antenna repair and fill cells
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb
	rm -f $$($(1)_RESULTS)/5_2_* $$($(1)_RESULTS)/5_3_* $$($(1)_RESULTS)/5_route.* $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and the flow's own extraction and drop
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb $$($(1)_STAMPS)/finish.sha
	rm -f $$($(1)_RESULTS)/6_*
	$$($(1)_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS, the database streamed with the cells' and SRAMs' layouts
$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$($(1)_ORFS) do-gds

# DEF of a saved stage, for sign-off's early run and the floorplan check
$$($(1)_BUILD)/$(1).%.def: $$($(1)_RESULTS)/%.odb
	ODB_FILE=$$< DEF_FILE=$$@ $$(LAYPNR) -exit $$(FLOW_HOME)/scripts/write_def.tcl > $$@.log 2>&1

# Worst paths at placement, slow corner
$$($(1)_BUILD)/reports/placed_timing.txt: $$($(1)_RESULTS)/3_6_place_repair_timing.odb flow/common/report_placed.tcl
	@mkdir -p $$(dir $$@)
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	REPORT_STAGE=3_6_place_repair_timing REPORT_FILE=$$(CURDIR)/$$@

# Latency, skew, SRAM leads and the scan_en tree after the clock tree
$$($(1)_BUILD)/reports/clock_tree.txt: $$($(1)_RESULTS)/4_cts.odb flow/common/report_clock.tcl
	@mkdir -p $$(dir $$@)
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/common/report_clock.tcl RUN_LOG_NAME_STEM=report_clock \
	REPORT_STAGE=4_cts REPORT_FILE=$$(CURDIR)/$$@

.PHONY: $$($(1)_AREA)-synth $$($(1)_AREA)-counts $$($(1)_AREA)-floorplan $$($(1)_AREA)-global-place $$($(1)_AREA)-place
.PHONY: $$($(1)_AREA)-cts $$($(1)_AREA)-grt $$($(1)_AREA)-route $$($(1)_AREA)-final $$($(1)_AREA)-gds
.PHONY: $$($(1)_AREA)-report $$($(1)_AREA)-clock-report $$($(1)_AREA)-early $$($(1)_AREA)-check $$($(1)_AREA)-eqcheck $$($(1)_AREA)-ci
$$($(1)_AREA)-synth: $$($(1)_NETLIST)
$$($(1)_AREA)-counts: $$($(1)_BUILD)/counts/synth_cells.txt
$$($(1)_AREA)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$$($(1)_AREA)-global-place: $$($(1)_RESULTS)/3_3_place_gp.odb
$$($(1)_AREA)-place: $$($(1)_BUILD)/$(1).3_6_place_repair_timing.def
$$($(1)_AREA)-cts: $$($(1)_RESULTS)/4_cts.odb
$$($(1)_AREA)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$$($(1)_AREA)-route: $$($(1)_RESULTS)/5_route.odb
$$($(1)_AREA)-final: $$($(1)_RESULTS)/6_final.odb
$$($(1)_AREA)-gds: $$($(1)_RESULTS)/6_final.gds
$$($(1)_AREA)-report: $$($(1)_BUILD)/reports/placed_timing.txt
$$($(1)_AREA)-clock-report: $$($(1)_BUILD)/reports/clock_tree.txt
$$($(1)_AREA)-eqcheck: $$($(1)_BUILD)/eqcheck/report.json

# CI: the flow through global placement, then sign-off's early run and the floorplan check on its DEF
$$($(1)_AREA)-early: $$($(1)_BUILD)/$(1).3_3_place_gp.def
	$$(SIGNOFF) run signoff/$(1).toml --early $$<
$$($(1)_AREA)-check: $$($(1)_BUILD)/$(1).3_3_place_gp.def
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --config $$($(1)_CONFIG)
$$($(1)_AREA)-ci: $$($(1)_AREA)-early $$($(1)_AREA)-check $$(if $$($(1)_SYNTHESIZED),$$($(1)_AREA)-eqcheck)
endef

$(eval $(call level_rules,lullaby_pe))

# ---- PE hand-off: ECO, views and sign-off ----
# The ECO runs on the routed PE as its own flow variant (eco), from a copy of the final database, and the
# flow's own final step and GDS merge then run on its result.
PE_RESULTS := $(lullaby_pe_RESULTS)
PE_ECO_RESULTS := $(CURDIR)/build/pe/flow/results/ihp-sg13g2/lullaby_pe/eco
PE_ORFS_ECO = $(lullaby_pe_ORFS) FLOW_VARIANT=eco -o $(PE_ECO_RESULTS)/1_2_yosys.v -o $(PE_ECO_RESULTS)/1_2_yosys.sdc
PE_ECO_FILES := flow/pe/eco.tcl

build/pe/stamps/eco.sha: FORCE
	$(call stamp_recipe,$@,$(PE_ECO_FILES),$(call settings_of,$(lullaby_pe_CONFIG),$(ECO_SETTINGS)))

$(PE_ECO_RESULTS)/6_1_fill.odb: $(PE_RESULTS)/6_final.odb build/pe/stamps/eco.sha
	rm -rf $(PE_ECO_RESULTS)
	mkdir -p $(PE_ECO_RESULTS)
	cp $(PE_RESULTS)/1_2_yosys.v $(PE_RESULTS)/1_2_yosys.sdc $(PE_RESULTS)/5_route.sdc $(PE_ECO_RESULTS)/
	cp $(PE_RESULTS)/6_final.odb $(PE_ECO_RESULTS)/6_0_eco_start.odb
	cp $(PE_RESULTS)/6_final.sdc $(PE_ECO_RESULTS)/6_0_eco_start.sdc
	$(PE_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/pe/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(PE_ECO_RESULTS)/6_final.odb: $(PE_ECO_RESULTS)/6_1_fill.odb
	$(PE_ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report

$(PE_ECO_RESULTS)/6_final.gds: $(PE_ECO_RESULTS)/6_final.odb
	$(PE_ORFS_ECO) do-gds

# Hand-off layout: the ECO's DEF, GDS and netlist under fixed names, the GDS with its dates zeroed so that
# a rebuild gives the same bytes
build/pe/lullaby_pe.def: $(PE_ECO_RESULTS)/6_final.odb
	cp $(PE_ECO_RESULTS)/6_final.def $@
build/pe/lullaby_pe.gds: $(PE_ECO_RESULTS)/6_final.gds scripts/gds_fixed_dates.py
	$(PYTHON) scripts/gds_fixed_dates.py $< $@
# The netlist handed off for timing keeps the antenna diodes, which the flow's own netlist leaves out
TIMING_NETLIST = ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit flow/common/write_timing_netlist.tcl > $@.log 2>&1
build/pe/lullaby_pe.final.v: $(PE_ECO_RESULTS)/6_final.odb flow/common/write_timing_netlist.tcl
	$(TIMING_NETLIST)

# Parasitics for flat timing and the views: one extraction with the kit's rules, its capacitance scaled by
# 1.12 for the slow corner and 0.88 for the fast one, as sign-off extracts them
PE_VIEWS_DIR := build/pe/views
$(PE_VIEWS_DIR)/lullaby_pe_typ.spef: $(PE_ECO_RESULTS)/6_final.odb flow/common/extract.tcl
	@mkdir -p $(dir $@)
	$(PE_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract \
	EXTRACT_STAGE=6_final SPEF_FILE=$(CURDIR)/$@
$(PE_VIEWS_DIR)/lullaby_pe_slow.spef: $(PE_VIEWS_DIR)/lullaby_pe_typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $< > $@
$(PE_VIEWS_DIR)/lullaby_pe_fast.spef: $(PE_VIEWS_DIR)/lullaby_pe_typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $< > $@

# Abstract and timing views of the routed PE, one corner a session, from the layout's constraints without
# their driving cells
$(PE_VIEWS_DIR)/lullaby_pe.lef: $(foreach corner,slow typ fast,$(PE_VIEWS_DIR)/lullaby_pe_$(corner).spef) flow/common/write_views.tcl
	for corner in slow typ fast; do \
	$(PE_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	CORNERS=$$corner VIEW_STAGE=6_final VIEW_SPEF=$(CURDIR)/$(PE_VIEWS_DIR)/lullaby_pe_$$corner.spef \
	VIEW_DIR=$(CURDIR)/$(PE_VIEWS_DIR) || exit 1; done

# Layout picture for the documents, drawn by OpenROAD from the hand-off DEF
doc/images/lullaby_pe.png: build/pe/lullaby_pe.def flow/common/picture.tcl
	@mkdir -p $(dir $@) build/pe/picture
	PICTURE_LEFS="$(lullaby_pe_LEF)" PICTURE_DEF=build/pe/lullaby_pe.def PICTURE_FILE=build/pe/picture/lullaby_pe.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > build/pe/picture/picture.log 2>&1
	convert build/pe/picture/lullaby_pe.png -colors 32 png8:$@

.PHONY: pe-eco pe-layout pe-views pe-picture pe-check-final pe-signoff
pe-eco: $(PE_ECO_RESULTS)/6_final.gds
pe-layout: build/pe/lullaby_pe.def build/pe/lullaby_pe.gds build/pe/lullaby_pe.final.v
pe-views: $(PE_VIEWS_DIR)/lullaby_pe.lef
pe-picture: doc/images/lullaby_pe.png

# Floorplan, scan and routing-layer targets held to the hand-off DEF
pe-check-final: build/pe/lullaby_pe.def
	$(PYTHON) scripts/check_floorplan.py --level lullaby_pe --def $< --config $(lullaby_pe_CONFIG)

# The whole PE from its sources: layout, ECO, views, the project's own check and the sign-off run.
# SIGNOFF_ARGS=--record renews runs/signoff.csv.
pe-signoff: pe-layout pe-views pe-check-final $(lullaby_pe_NETLIST)
	$(SIGNOFF) run signoff/lullaby_pe.toml -j $(lullaby_pe_THREADS) $(SIGNOFF_ARGS)

# ---- Top level (lullaby_top) ----
# The PE is a hardened block at the top: its RTL stays out of synthesis, so that lullaby_pe binds to the
# cell of its Liberty view. PE_VIEWS is the folder of its abstract and timing views.
PE_VIEWS ?= build/pe/views
TOP_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
lullaby_top_AREA := top
lullaby_top_THREADS := 4
lullaby_top_SOURCES := $(filter-out rtl/pe/%,$(call design_files,lullaby_top))
lullaby_top_LIBERTY := $(KIT_SLOW_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
	views/adc_4ch12/adc_4ch12_slow_1p08V_125C.lib $(PE_VIEWS)/lullaby_pe_slow.lib
lullaby_top_LEF := $(KIT_LEFS) $(SRAM_DIR)/lef/$(TOP_SRAM).lef views/adc_4ch12/adc_4ch12.lef $(PE_VIEWS)/lullaby_pe.lef
lullaby_top_SDC := constraints/lullaby_top.func.sdc
lullaby_top_CONFIG := flow/top/config.mk
lullaby_top_FLOW_SDC := flow/top/flow.sdc
lullaby_top_RESETS := rst_n axi_aresetn

# The top's scripts by stage. A new PE abstract redoes the floorplan, and new PE timing views redo the
# clock tree, which is balanced against the PE's own insertion delay.
lullaby_top_FLOORPLAN_FILES := flow/top/flow.sdc constraints/lullaby_top.func.sdc flow/top/macros.tcl \
	flow/top/pins.tcl flow/top/rows.tcl flow/top/pdn.tcl flow/top/analog.tcl flow/common/tracks.tcl \
	flow/common/scan_swap.tcl flow/common/check_supply.tcl $(PE_VIEWS)/lullaby_pe.lef views/adc_4ch12/adc_4ch12.lef
lullaby_top_PLACE_FILES := flow/top/pre_place.tcl flow/top/analog_inputs.tcl flow/common/spares.tcl \
	scripts/spare_sites.py flow/top/post_place.tcl flow/top/reset_tree.tcl flow/common/spare_reach.tcl \
	flow/common/post_global_place.tcl \
	flow/common/scan_stitch.tcl flow/common/flow_checks.tcl
lullaby_top_CTS_FILES := flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/common/post_cts.tcl \
	$(foreach corner,slow typ fast,$(PE_VIEWS)/lullaby_pe_$(corner).lib)
lullaby_top_ROUTE_FILES := flow/common/fastroute.tcl flow/top/pre_grt.tcl flow/top/antennas.tcl

$(eval $(call level_rules,lullaby_top))

TOP_RESULTS := $(lullaby_top_RESULTS)
TOP_ORFS = $(lullaby_top_ORFS) PE_VIEWS=$(PE_VIEWS)

# From a clean checkout the PE's hand-off views are made first
$(TOP_RESULTS)/2_floorplan.odb: | $(PE_VIEWS)/lullaby_pe.lef

# Clock tree report at each corner, each in a session of its own. It fails where axi_aclk leaves its
# window after the mean axi_clk register arrival (flow/top/clock_report.tcl), or where a PE's registers lie
# more than 0.3 ns from the top's, so global routing waits for it.
build/top/reports/clock_cts.txt: $(TOP_RESULTS)/4_cts.odb flow/top/clock_report.tcl
	@mkdir -p $(dir $@)
	for corner in slow fast; do \
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=clock_cts_$$corner \
	CORNERS=$$corner REPORT_STAGE=4_cts REPORT_FILE=$(CURDIR)/$@.$$corner || exit 1; done
	cat $@.slow $@.fast > $@
$(TOP_RESULTS)/5_1_grt.odb: build/top/reports/clock_cts.txt

# ECO on the routed top as its own flow variant (eco), from a copy of the final database. The flow's final
# step and the GDS merge then run on its result.
TOP_ECO_RESULTS := $(CURDIR)/build/top/flow/results/ihp-sg13g2/lullaby_top/eco
TOP_ORFS_ECO = $(TOP_ORFS) FLOW_VARIANT=eco -o $(TOP_ECO_RESULTS)/1_2_yosys.v -o $(TOP_ECO_RESULTS)/1_2_yosys.sdc
PE_GDS ?= build/pe/lullaby_pe.gds

build/top/stamps/eco.sha: FORCE
	$(call stamp_recipe,$@,flow/top/eco.tcl,$(call settings_of,$(lullaby_top_CONFIG),ECO_))

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb build/top/stamps/eco.sha
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/
	cp $(TOP_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_0_eco_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO_RESULTS)/6_0_eco_start.sdc
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(TOP_ECO_RESULTS)/6_final.odb: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS merge of the top with the PE, ADC and SRAM layouts
$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_final.odb $(PE_GDS) build/adc/adc_4ch12.gds
	$(TOP_ORFS_ECO) PE_GDS=$(CURDIR)/$(PE_GDS) do-gds

# ---- Top GDS with every cell once (release 1.1) ----
# The flow's GDS step above adds the PE's GDS to a layout that already holds the kit's cells and vias under
# the same names, so 106 cells of build/top/lullaby_top.gds hold their shapes twice or more. Here the flow
# streams the top with the PE left empty, and scripts/merge_gds.py adds the PE, ADC and staging SRAM layouts,
# writing a cell that two sources draw alike once. A GDS_ALLOW_EMPTY on the command line replaces the
# platform's, so the platform's pattern follows lullaby_pe. The kit's memories draw their shared leaf cells
# differently under one name, so the merge keeps those copies apart.
KIT_ALLOW_EMPTY := $(shell sed -n 's/^export GDS_ALLOW_EMPTY *= *//p' $(KIT_DIR)/config.mk)
KIT_MEMORY_CELLS := RSC_IHPSG13_|lvsres_db_0x|VIA_M1_Activ_db_0x
TOP_GDS_SOURCES = $(PE_GDS) build/adc/adc_4ch12.gds $(SRAM_DIR)/gds/$(TOP_SRAM).gds

# $(1) names the variable of the variant's flow call, $(2) is its results folder and $(3) the merged GDS
define top_gds_rules
$(2)/6_1_top.gds: $(2)/6_final.odb build/adc/adc_4ch12.gds
	$$($(1)) PE_GDS= 'GDS_ALLOW_EMPTY=lullaby_pe|$$(KIT_ALLOW_EMPTY)' GDS_MERGED_FILE=$$@ \
	do-klayout_tech do-klayout do-gds-merged
$(3): $(2)/6_1_top.gds $$(TOP_GDS_SOURCES) scripts/merge_gds.py
	@mkdir -p $$(dir $$@)
	$$(KLAYOUT_PYTHON) scripts/merge_gds.py --top-stream $$< --out $$@ --allow-empty '$$(KIT_ALLOW_EMPTY)' \
	--keep-apart '$$(KIT_MEMORY_CELLS)' $$(TOP_GDS_SOURCES)
endef

# The top's hand-off GDS
$(eval $(call top_gds_rules,TOP_ORFS_ECO,$(TOP_ECO_RESULTS),build/top/lullaby_top.gds))

# Hand-off layout under fixed names
build/top/lullaby_top.def: $(TOP_ECO_RESULTS)/6_final.odb
	cp $(TOP_ECO_RESULTS)/6_final.def $@
build/top/lullaby_top.final.v: $(TOP_ECO_RESULTS)/6_final.odb flow/common/write_timing_netlist.tcl
	$(TIMING_NETLIST)

# Clock tree of the final layout on extracted wires, and the floorplan check on its routed DEF, where the
# keep-out's wire rule has wires to judge
build/top/reports/clock_final.txt: $(TOP_ECO_RESULTS)/6_final.odb flow/top/clock_report.tcl
	@mkdir -p $(dir $@)
	for corner in slow fast; do \
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$corner \
	CORNERS=$$corner REPORT_STAGE=6_final REPORT_FILE=$(CURDIR)/$@.$$corner || exit 1; done
	cat $@.slow $@.fast > $@
build/top/reports/floorplan_routed.txt: build/top/lullaby_top.def scripts/check_floorplan.py $(lullaby_top_CONFIG)
	@mkdir -p $(dir $@)
	PE_VIEWS=$(PE_VIEWS) $(PYTHON) scripts/check_floorplan.py --level lullaby_top --def $< \
	--config $(lullaby_top_CONFIG) --placed > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

# Layout picture for the README, drawn by OpenROAD from the hand-off DEF
doc/images/lullaby_top.png: build/top/lullaby_top.def flow/common/picture.tcl
	@mkdir -p $(dir $@) build/top/picture
	PICTURE_LEFS="$(lullaby_top_LEF)" PICTURE_DEF=build/top/lullaby_top.def PICTURE_FILE=build/top/picture/lullaby_top.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > build/top/picture/picture.log 2>&1
	convert build/top/picture/lullaby_top.png -colors 32 png8:$@

# The whole top from its sources to the sign-off run. The PE's own run must stand under build/signoff,
# where the levels check looks for it.
TOP_SIGNOFF_OUT ?= build/signoff/lullaby_top
.PHONY: top-eco top-layout top-clock-reports top-check-routed top-picture top-signoff
top-eco: $(TOP_ECO_RESULTS)/6_final.gds
top-layout: build/top/lullaby_top.def build/top/lullaby_top.gds build/top/lullaby_top.final.v
top-clock-reports: build/top/reports/clock_cts.txt build/top/reports/clock_final.txt
top-check-routed: build/top/reports/floorplan_routed.txt
top-picture: doc/images/lullaby_top.png
top-signoff: top-layout top-clock-reports top-check-routed $(lullaby_top_NETLIST)
	$(SIGNOFF) run signoff/lullaby_top.toml -j 6 -D pe_views=$(PE_VIEWS) -D pe_gds=$(PE_GDS) --out $(TOP_SIGNOFF_OUT) \
	$(SIGNOFF_ARGS)

# ---- Compact outline (lullaby_top_2x2) ----
# The same netlist, constraints and PE views as lullaby_top, laid out by laypnr in flow/top_2x2 under
# build/top_2x2. It has no synthesis of its own: a new top netlist starts its layout afresh.
lullaby_top_2x2_AREA := top_2x2
lullaby_top_2x2_THREADS := 4
lullaby_top_2x2_NETLIST := $(lullaby_top_NETLIST)
lullaby_top_2x2_LEF := $(lullaby_top_LEF)
lullaby_top_2x2_CONFIG := flow/top_2x2/config.mk
lullaby_top_2x2_FLOW_SDC := flow/top/flow.sdc
lullaby_top_2x2_FLOORPLAN_FILES := flow/top/flow.sdc constraints/lullaby_top.func.sdc flow/top_2x2/macros.tcl \
	flow/top_2x2/pins.tcl flow/top/rows.tcl flow/top_2x2/pdn.tcl flow/top_2x2/analog.tcl flow/common/tracks.tcl \
	flow/common/scan_swap.tcl flow/common/check_supply.tcl $(PE_VIEWS)/lullaby_pe.lef views/adc_4ch12/adc_4ch12.lef
lullaby_top_2x2_PLACE_FILES := $(lullaby_top_PLACE_FILES)
lullaby_top_2x2_CTS_FILES := $(lullaby_top_CTS_FILES) flow/top_2x2/post_cts.tcl
lullaby_top_2x2_ROUTE_FILES := flow/common/fastroute.tcl flow/top_2x2/pre_grt.tcl flow/top/antennas.tcl

$(eval $(call level_rules,lullaby_top_2x2))

TOP2X2_RESULTS := $(lullaby_top_2x2_RESULTS)
TOP2X2_ORFS = $(lullaby_top_2x2_ORFS) PE_VIEWS=$(PE_VIEWS)
$(TOP2X2_RESULTS)/2_floorplan.odb: | $(PE_VIEWS)/lullaby_pe.lef

# Clock tree report at each corner, as for lullaby_top; global routing waits for it
build/top_2x2/reports/clock_cts.txt: $(TOP2X2_RESULTS)/4_cts.odb flow/top/clock_report.tcl
	@mkdir -p $(dir $@)
	for corner in slow fast; do \
	$(TOP2X2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=clock_cts_$$corner \
	CORNERS=$$corner REPORT_STAGE=4_cts REPORT_FILE=$(CURDIR)/$@.$$corner || exit 1; done
	cat $@.slow $@.fast > $@
$(TOP2X2_RESULTS)/5_1_grt.odb: build/top_2x2/reports/clock_cts.txt

# Worst paths of the stretched links (turn, feeders, results, configuration) at a saved stage, slow corner
build/top_2x2/reports/links_%.txt: $(TOP2X2_RESULTS)/%.odb flow/top_2x2/link_report.tcl
	@mkdir -p $(dir $@)
	$(TOP2X2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top_2x2/link_report.tcl RUN_LOG_NAME_STEM=links_$* \
	CORNERS=slow REPORT_STAGE=$* REPORT_FILE=$(CURDIR)/$@

# ECO on the routed layout as its own flow variant, with flow/top/eco.tcl
TOP2X2_ECO_RESULTS := $(CURDIR)/build/top_2x2/flow/results/ihp-sg13g2/lullaby_top_2x2/eco
TOP2X2_ORFS_ECO = $(TOP2X2_ORFS) FLOW_VARIANT=eco -o $(TOP2X2_ECO_RESULTS)/1_2_yosys.v -o $(TOP2X2_ECO_RESULTS)/1_2_yosys.sdc

build/top_2x2/stamps/eco.sha: FORCE
	$(call stamp_recipe,$@,flow/top/eco.tcl,$(call settings_of,$(lullaby_top_2x2_CONFIG),ECO_))

$(TOP2X2_ECO_RESULTS)/6_1_fill.odb: $(TOP2X2_RESULTS)/6_final.odb build/top_2x2/stamps/eco.sha
	rm -rf $(TOP2X2_ECO_RESULTS)
	mkdir -p $(TOP2X2_ECO_RESULTS)
	cp $(TOP2X2_RESULTS)/1_2_yosys.v $(TOP2X2_RESULTS)/1_2_yosys.sdc $(TOP2X2_RESULTS)/5_route.sdc $(TOP2X2_ECO_RESULTS)/
	cp $(TOP2X2_RESULTS)/6_final.odb $(TOP2X2_ECO_RESULTS)/6_0_eco_start.odb
	cp $(TOP2X2_RESULTS)/6_final.sdc $(TOP2X2_ECO_RESULTS)/6_0_eco_start.sdc
	$(TOP2X2_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(TOP2X2_ECO_RESULTS)/6_final.odb: $(TOP2X2_ECO_RESULTS)/6_1_fill.odb
	$(TOP2X2_ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report

# Hand-off GDS with every cell once, DEF and netlist under fixed names
$(eval $(call top_gds_rules,TOP2X2_ORFS_ECO,$(TOP2X2_ECO_RESULTS),build/top_2x2/lullaby_top_2x2.gds))
build/top_2x2/lullaby_top_2x2.def: $(TOP2X2_ECO_RESULTS)/6_final.odb
	cp $(TOP2X2_ECO_RESULTS)/6_final.def $@
build/top_2x2/lullaby_top_2x2.final.v: $(TOP2X2_ECO_RESULTS)/6_final.odb flow/common/write_timing_netlist.tcl
	$(TIMING_NETLIST)

# Clock tree of the final layout on extracted wires, and the floorplan check on the routed DEF
build/top_2x2/reports/clock_final.txt: $(TOP2X2_ECO_RESULTS)/6_final.odb flow/top/clock_report.tcl
	@mkdir -p $(dir $@)
	for corner in slow fast; do \
	$(TOP2X2_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$corner \
	CORNERS=$$corner REPORT_STAGE=6_final REPORT_FILE=$(CURDIR)/$@.$$corner || exit 1; done
	cat $@.slow $@.fast > $@
build/top_2x2/reports/floorplan_routed.txt: build/top_2x2/lullaby_top_2x2.def scripts/check_floorplan.py $(lullaby_top_2x2_CONFIG)
	@mkdir -p $(dir $@)
	PE_VIEWS=$(PE_VIEWS) $(PYTHON) scripts/check_floorplan.py --level lullaby_top_2x2 --def $< \
	--config $(lullaby_top_2x2_CONFIG) --placed > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

# Layout picture, drawn by OpenROAD from the hand-off DEF
doc/images/lullaby_top_2x2.png: build/top_2x2/lullaby_top_2x2.def flow/common/picture.tcl
	@mkdir -p $(dir $@) build/top_2x2/picture
	PICTURE_LEFS="$(lullaby_top_LEF)" PICTURE_DEF=build/top_2x2/lullaby_top_2x2.def \
	PICTURE_FILE=build/top_2x2/picture/lullaby_top_2x2.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > build/top_2x2/picture/picture.log 2>&1
	convert build/top_2x2/picture/lullaby_top_2x2.png -colors 32 png8:$@

# The whole derivative from the top's netlist to its sign-off run
TOP2X2_SIGNOFF_OUT ?= build/signoff/lullaby_top_2x2
.PHONY: top_2x2-eco top_2x2-layout top_2x2-clock-reports top_2x2-check-routed top_2x2-picture top_2x2-signoff
top_2x2-eco: $(TOP2X2_ECO_RESULTS)/6_final.gds
top_2x2-layout: build/top_2x2/lullaby_top_2x2.def build/top_2x2/lullaby_top_2x2.gds build/top_2x2/lullaby_top_2x2.final.v
top_2x2-clock-reports: build/top_2x2/reports/clock_cts.txt build/top_2x2/reports/clock_final.txt
top_2x2-check-routed: build/top_2x2/reports/floorplan_routed.txt
top_2x2-picture: doc/images/lullaby_top_2x2.png
top_2x2-signoff: top_2x2-layout top_2x2-clock-reports top_2x2-check-routed $(lullaby_top_NETLIST)
	$(SIGNOFF) run signoff/lullaby_top_2x2.toml -j 6 -D pe_views=$(PE_VIEWS) -D pe_gds=$(PE_GDS) \
	--out $(TOP2X2_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# ---- Reset and scan checks ----
# Both scripts reach the simulator through SIMULATE. The scan flush takes its netlists from the saved
# layout stage SCAN_STAGE of each level, the first one with the chains stitched.
SIMULATE ?= bash tools/simulate.sh --threads $(SIM_THREADS)
SIM_THREADS ?= 2
SCAN_STAGE ?= 3_3_place_gp
VERIFY_DIR := build/verify

.PHONY: reset-check reset-check-rtl scan-flush

reset-check: $(lullaby_pe_NETLIST) $(lullaby_top_NETLIST)
	$(PYTHON) scripts/reset_xcheck.py --simulate "$(SIMULATE)" --work $(VERIFY_DIR)/reset \
	--pe-netlist $(lullaby_pe_NETLIST) --top-netlist $(lullaby_top_NETLIST)

reset-check-rtl:
	$(PYTHON) scripts/reset_xcheck.py --simulate "$(SIMULATE)" --work $(VERIFY_DIR)/reset --sources rtl

$(VERIFY_DIR)/scan/lullaby_pe.v: $(lullaby_pe_RESULTS)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$(CURDIR)/$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl > $@.log 2>&1

$(VERIFY_DIR)/scan/lullaby_top.v: $(lullaby_top_RESULTS)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$(CURDIR)/$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl > $@.log 2>&1

scan-flush: $(VERIFY_DIR)/scan/lullaby_pe.v $(VERIFY_DIR)/scan/lullaby_top.v
	$(PYTHON) scripts/scan_flush.py --simulate "$(SIMULATE)" --work $(VERIFY_DIR)/scan \
	--pe $(VERIFY_DIR)/scan/lullaby_pe.v --top $(VERIFY_DIR)/scan/lullaby_top.v

# ---- Flat timing and clock figures of both levels ----
# Both scripts run their timing sessions in laypnr. The clock report also leaves each level's netlist and
# parasitics for the flat run, unless sign-off has already extracted that very layout. The layouts are no
# prerequisites, because make would bring them up to date first: a check times the layout that stands.
VERIFY_FLAT := build/verify_flat
FLAT_THREADS ?= 4
FLAT_PE_DEF ?= build/pe/lullaby_pe.def
FLAT_TOP_DEF ?= build/top/lullaby_top.def
# OpenROAD's sta runs the flat script too (FLAT_TIMER="sta -no_splash -exit"), in about a minute a session
# against ten seconds. On an output hold check whose delay has a reference pin, sta takes that pin's early
# arrival and laypnr its late one, so laypnr is the stricter of the two on such ports.
FLAT_TIMER ?= $(LAYPNR) -exit
FLAT_PE_VIEWS ?= $(PE_VIEWS)
FLAT_LEVELS = $(PYTHON) scripts/clock_report.py --timer "$(LAYPNR) -exit" --jobs $(FLAT_THREADS) \
	--pe-def $(FLAT_PE_DEF) --top-def $(FLAT_TOP_DEF) --pe-views $(FLAT_PE_VIEWS) \
	--signoff lullaby_top=$(TOP_SIGNOFF_OUT) --work $(VERIFY_FLAT)/levels

.PHONY: clock-report flat-inputs flat-timing

clock-report:
	$(FLAT_LEVELS)

# The flat run times the typical corner too, so its inputs include sign-off's typical parasitics.
flat-inputs:
	$(FLAT_LEVELS) --inputs-only --corners slow typ fast

flat-timing: flat-inputs
	$(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --jobs $(FLAT_THREADS) --corners slow typ fast \
	--levels $(VERIFY_FLAT)/levels --work $(VERIFY_FLAT)/flat

# ---- Unit simulations ----
# make sim SIM_FILES=LIST SIM_TOP=TOP runs one of the unit benches in four states.
.PHONY: sim
sim:
	$(SIMULATE) $(SIM_FILES) $(SIM_TOP)

# ---- Hand-off views ----
# The top's parasitics and its abstract and timing views, made as the PE's are, then both levels' views
# copied under build/handoff
TOP_VIEWS_DIR := build/top/views
$(TOP_VIEWS_DIR)/lullaby_top_typ.spef: $(TOP_ECO_RESULTS)/6_final.odb flow/common/extract.tcl
	@mkdir -p $(dir $@)
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract \
	EXTRACT_STAGE=6_final SPEF_FILE=$(CURDIR)/$@
$(TOP_VIEWS_DIR)/lullaby_top_slow.spef: $(TOP_VIEWS_DIR)/lullaby_top_typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $< > $@
$(TOP_VIEWS_DIR)/lullaby_top_fast.spef: $(TOP_VIEWS_DIR)/lullaby_top_typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $< > $@
$(TOP_VIEWS_DIR)/lullaby_top.lef: $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/lullaby_top_$(corner).spef) flow/common/write_views.tcl
	for corner in slow typ fast; do \
	$(TOP_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	CORNERS=$$corner VIEW_STAGE=6_final VIEW_SPEF=$(CURDIR)/$(TOP_VIEWS_DIR)/lullaby_top_$$corner.spef \
	VIEW_DIR=$(CURDIR)/$(TOP_VIEWS_DIR) || exit 1; done

# Netlists with every cell and its supply pins, written from the final databases for LVS
build/pe/lullaby_pe.pg.v: $(PE_ECO_RESULTS)/6_final.odb flow/common/write_supply_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit flow/common/write_supply_netlist.tcl > $@.log 2>&1
build/top/lullaby_top.pg.v: $(TOP_ECO_RESULTS)/6_final.odb flow/common/write_supply_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit flow/common/write_supply_netlist.tcl > $@.log 2>&1

# Stand-alone constraints of each level, mode and corner. A timing session on the signed-off layout, with
# the parasitics that are handed off, gives each port budget's clock arrival as a number, so the files
# source nothing. The level's sign-off run must have judged the very DEF that is handed off.
HANDOFF_WORK := build/handoff_work
HANDOFF_THREADS ?= 4
PE_SIGNOFF_OUT ?= build/signoff/lullaby_pe
HANDOFF_SPEF := $(HANDOFF_WORK)/spef
HANDOFF_SDC_TIMER ?= $(LAYPNR) -exit
HANDOFF_SDC = $(PYTHON) scripts/handoff_sdc.py --timer "$(HANDOFF_SDC_TIMER)" --jobs $(HANDOFF_THREADS) \
	--work $(HANDOFF_WORK)/arrivals --spef-dir $(HANDOFF_SPEF)

# The parasitics handed off are sign-off's own extraction of each level, one file a corner, so that the
# integrator times the layout as it was signed off.
SIGNOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
.PHONY: handoff-spef handoff-sdc
handoff-spef:
	@mkdir -p $(HANDOFF_SPEF)
	for pair in $(SIGNOFF_CORNERS); do \
	cp $(PE_SIGNOFF_OUT)/parasitics/$${pair#*:}.spef $(HANDOFF_SPEF)/lullaby_pe_$${pair%%:*}.spef || exit 1; \
	cp $(TOP_SIGNOFF_OUT)/parasitics/$${pair#*:}.spef $(HANDOFF_SPEF)/lullaby_top_$${pair%%:*}.spef || exit 1; \
	done

# The layouts, views and sign-off runs that are handed off. A later release names its own through these
# variables and HANDOFF_INPUTS, the targets that make them.
HANDOFF_PE_LAYOUT ?= build/pe
HANDOFF_TOP_LAYOUT ?= build/top
HANDOFF_PE_VIEWS ?= $(PE_VIEWS_DIR)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS_DIR)
HANDOFF_TOP_PE_VIEWS ?= $(PE_VIEWS)
HANDOFF_INPUTS ?= pe-layout pe-views top-layout top-views build/pe/lullaby_pe.pg.v build/top/lullaby_top.pg.v

# The hand-off of make signoff: both levels with views from their sign-off parasitics. The stand-alone
# constraints take their clock arrivals in sta, sign-off's timer: in laypnr's session the register nearest
# the mean arrival of clk came out another one than sign-off's, and a read-back then missed by 7.4 ps.
# Every top takes each clock's arrival at the register that its sign-off run counted the port budgets
# from (RF-11), so that both outlines reproduce sign-off's own reference and not a count of macro pins.
SIGNOFF_HANDOFF = HANDOFF_SDC_TIMER="sta -no_splash -exit" PE_VIEWS=$(PE_SIGNOFF_VIEWS) \
	HANDOFF_PE_VIEWS=$(PE_SIGNOFF_VIEWS) HANDOFF_TOP_VIEWS=$(TOP_SIGNOFF_VIEWS) \
	HANDOFF_TOP_PE_VIEWS=$(PE_SIGNOFF_VIEWS) HANDOFF_INPUTS="pe-layout pe-views-signoff top-layout \
	top-views-signoff build/pe/lullaby_pe.pg.v build/top/lullaby_top.pg.v"

handoff-sdc: $(HANDOFF_INPUTS) handoff-spef
	$(HANDOFF_SDC) --level lullaby_pe --netlist $(HANDOFF_PE_LAYOUT)/lullaby_pe.final.v --views $(HANDOFF_PE_VIEWS) \
	--signoff $(PE_SIGNOFF_OUT) --out $(HANDOFF_WORK)/sdc/lullaby_pe
	$(HANDOFF_SDC) --level lullaby_top --netlist $(HANDOFF_TOP_LAYOUT)/lullaby_top.final.v --views $(HANDOFF_TOP_VIEWS) \
	--signoff $(TOP_SIGNOFF_OUT) --pe-views $(HANDOFF_TOP_PE_VIEWS) --layout $(HANDOFF_TOP_LAYOUT)/lullaby_top.def \
	--out $(HANDOFF_WORK)/sdc/lullaby_top --signoff-references

# Both levels' views, the ADC's views and a manifest under build/handoff
HANDOFF_DIR := build/handoff
ADC_HANDOFF := $(addprefix views/adc_4ch12/,adc_4ch12.lef adc_4ch12.cdl adc_4ch12.sv adc_4ch12_stim.sv \
	adc_4ch12_slow_1p08V_125C.lib adc_4ch12_typ_1p20V_25C.lib adc_4ch12_fast_1p32V_m40C.lib) build/adc/adc_4ch12.gds
.PHONY: top-views handoff handoff-check
top-views: $(TOP_VIEWS_DIR)/lullaby_top.lef
handoff: $(HANDOFF_INPUTS) handoff-sdc
	rm -rf $(HANDOFF_DIR)
	for pair in pe:$(HANDOFF_PE_LAYOUT):$(HANDOFF_PE_VIEWS) top:$(HANDOFF_TOP_LAYOUT):$(HANDOFF_TOP_VIEWS); do \
	level=lullaby_$${pair%%:*}; layout=$$(echo $$pair | cut -d: -f2); views=$${pair##*:}; \
	mkdir -p $(HANDOFF_DIR)/$$level; \
	cp $$layout/$$level.gds $$layout/$$level.def $$layout/$$level.pg.v $(HANDOFF_DIR)/$$level/ || exit 1; \
	cp $$layout/$$level.final.v $(HANDOFF_DIR)/$$level/$$level.v || exit 1; \
	cp $$views/$$level.lef $$views/$$level\_*.lib \
	$(HANDOFF_SPEF)/$$level\_*.spef $(HANDOFF_WORK)/sdc/$$level/*.sdc $(HANDOFF_DIR)/$$level/ || exit 1; \
	done
	mkdir -p $(HANDOFF_DIR)/adc_4ch12
	cp $(ADC_HANDOFF) $(HANDOFF_DIR)/adc_4ch12/
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR)

# Read-back of the hand-off folder as it stands: the top's GDS against the PE's, ADC's and kit's own, then every
# level, mode and corner timed from the hand-off files alone and held to sign-off's figures. The read-back
# table joins the folder, so the manifest is written again. The read-back runs in OpenROAD's sta, as sign-off
# does: laypnr's timer gives the clock mux u_clock_gen.u_axi_clk_mux 22 ps more at slow (0.2641 against
# 0.2418 ns on the same parasitics), which moved the top's shift figures by up to 25 ps (run handoff-1).
HANDOFF_TIMER ?= sta -no_splash -exit
handoff-check:
	$(KLAYOUT_PYTHON) scripts/check_handoff_gds.py --handoff $(HANDOFF_DIR) --kit $(KIT_DIR)/gds/sg13g2_stdcell.gds \
	--kit $(SRAM_DIR)/gds/$(TOP_SRAM).gds
	$(PYTHON) scripts/handoff_readback.py --timer "$(HANDOFF_TIMER)" --jobs $(HANDOFF_THREADS) --handoff $(HANDOFF_DIR) \
	--signoff lullaby_pe=$(PE_SIGNOFF_OUT) --signoff lullaby_top=$(TOP_SIGNOFF_OUT) \
	--layout lullaby_top=$(HANDOFF_TOP_LAYOUT)/lullaby_top.def --work $(HANDOFF_WORK)/readback
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR)

# ---- Checks of the compact outline (lullaby_top_2x2) ----
# The reset check simulates the top's netlist once more and fails unless it is the very netlist that the
# derivative was laid out from. The scan flush traces the chains that the derivative's own placement
# stitched, alone and flat with the PE's netlist; the PE's own checks stand as release 1.2 ran them.
.PHONY: reset-check-2x2 scan-flush-2x2 clock-report-2x2 flat-inputs-2x2 flat-timing-2x2

reset-check-2x2: $(lullaby_pe_NETLIST) $(lullaby_top_2x2_NETLIST)
	$(PYTHON) scripts/reset_xcheck.py --simulate "$(SIMULATE)" --work $(VERIFY_DIR)/reset_2x2 --levels top \
	--sources netlist --pe-netlist $(lullaby_pe_NETLIST) --top-netlist $(lullaby_top_2x2_NETLIST) \
	--laid-out $(TOP2X2_RESULTS)/1_2_yosys.v

$(VERIFY_DIR)/scan/lullaby_top_2x2.v: $(TOP2X2_RESULTS)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$(CURDIR)/$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl > $@.log 2>&1

scan-flush-2x2: $(VERIFY_DIR)/scan/lullaby_pe.v $(VERIFY_DIR)/scan/lullaby_top_2x2.v
	$(PYTHON) scripts/scan_flush.py --simulate "$(SIMULATE)" --work $(VERIFY_DIR)/scan_2x2 --levels top,flat \
	--pe $(VERIFY_DIR)/scan/lullaby_pe.v --top $(VERIFY_DIR)/scan/lullaby_top_2x2.v

# Flat timing and clock figures with the derivative's DEF and sign-off run, in work folders of their own.
# As for the base, the layouts are no prerequisites.
VERIFY_FLAT_2X2 := build/verify_flat_2x2
FLAT_TOP2X2_DEF ?= build/top_2x2/lullaby_top_2x2.def
FLAT_LEVELS_2X2 = $(PYTHON) scripts/clock_report.py --timer "$(LAYPNR) -exit" --jobs $(FLAT_THREADS) \
	--pe-def $(FLAT_PE_DEF) --top-def $(FLAT_TOP2X2_DEF) --pe-views $(FLAT_PE_VIEWS) \
	--signoff lullaby_top=$(TOP2X2_SIGNOFF_OUT) --work $(VERIFY_FLAT_2X2)/levels

clock-report-2x2:
	$(FLAT_LEVELS_2X2)

flat-inputs-2x2:
	$(FLAT_LEVELS_2X2) --inputs-only --corners slow typ fast

flat-timing-2x2: flat-inputs-2x2
	$(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --jobs $(FLAT_THREADS) --corners slow typ fast \
	--levels $(VERIFY_FLAT_2X2)/levels --work $(VERIFY_FLAT_2X2)/flat

# Netlist with every cell and its supply pins, for LVS in the hand-off
build/top_2x2/lullaby_top_2x2.pg.v: $(TOP2X2_ECO_RESULTS)/6_final.odb flow/common/write_supply_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit flow/common/write_supply_netlist.tcl > $@.log 2>&1

include tools/views.mk
include tools/eco2.mk
include tools/long_lines.mk
