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

# Per level: build area, macros (Liberty and LEF), constraints for synthesis and the flow's configuration
lullaby_pe_AREA := pe
lullaby_pe_LIBERTY := $(KIT_SLOW_LIB) $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
lullaby_pe_LEF := $(KIT_LEFS) $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(SRAM_DIR)/lef/$(sram).lef)
lullaby_pe_SDC := constraints/lullaby_pe.func.sdc
lullaby_pe_CONFIG := flow/pe/config.mk
lullaby_pe_FLOW_SDC := flow/pe/flow.sdc
lullaby_pe_RESETS := rst_n

# Rules for one level; $(1) is its top module
define level_rules
$(1)_SOURCES ?= $$(call design_files,$(1))
$(1)_BUILD := build/$$($(1)_AREA)
$(1)_NETLIST := $$($(1)_BUILD)/synth/$(1).v
$(1)_RESULTS := $$(CURDIR)/$$($(1)_BUILD)/flow/results/ihp-sg13g2/$(1)/base
$(1)_FLOW_FILES := $$($(1)_CONFIG) $$(wildcard $$(dir $$($(1)_CONFIG))*.tcl $$(dir $$($(1)_CONFIG))*.sdc) constraints/$(1).func.sdc \
	$$(filter-out flow/common/report_placed.tcl flow/common/write_views.tcl,$$(wildcard flow/common/*.tcl))

# The stock flow on laypnr, from the netlist of gatesyn. The synthesis step of the flow is never run:
# make takes its two results as given (-o).
$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(CURDIR)/$$($(1)_CONFIG) WORK_HOME=$$(CURDIR)/$$($(1)_BUILD)/flow \
	OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(THREADS) OR_SEED=$$(SEED) \
	SYNTH_NETLIST_FILES=$$(CURDIR)/$$($(1)_NETLIST) \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

# Synthesis
$$($(1)_NETLIST): $$($(1)_SOURCES) $$($(1)_SDC) tools/synth.tcl designs/$(1).json
	@mkdir -p $$(dir $$@)
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$$@ SYNTH_REPORTS=$$($(1)_BUILD)/synth SYNTH_STAGES=$$($(1)_BUILD)/synth/stages \
	SYNTH_THREADS=$$(THREADS) SYNTH_LIBERTY="$$($(1)_LIBERTY)" SYNTH_LEF="$$($(1)_LEF)" \
	SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	SYNTH_RESETS="$$($(1)_RESETS)" \
	$$(GATESYN) tools/synth.tcl > $$($(1)_BUILD)/synth/synth.log 2>&1 || (tail -20 $$($(1)_BUILD)/synth/synth.log; exit 1)
	@grep -h 'FLOW-040' $$($(1)_BUILD)/synth/synth.log

# Cell count by module: the same synthesis with every module kept, for reports only
$$($(1)_BUILD)/counts/synth_cells.txt: $$($(1)_SOURCES) $$($(1)_SDC) tools/synth.tcl
	@mkdir -p $$(dir $$@)
	SYNTH_TOP=$(1) SYNTH_OUTPUT=$$($(1)_BUILD)/counts/$(1).v SYNTH_REPORTS=$$($(1)_BUILD)/counts SYNTH_KEEP_HIERARCHY=1 \
	SYNTH_THREADS=$$(THREADS) SYNTH_LIBERTY="$$($(1)_LIBERTY)" SYNTH_LEF="$$($(1)_LEF)" \
	SYNTH_SOURCES="$$($(1)_SOURCES)" SYNTH_SDC=$$($(1)_SDC) SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	SYNTH_RESETS="$$($(1)_RESETS)" \
	$$(GATESYN) tools/synth.tcl > $$($(1)_BUILD)/counts/synth.log 2>&1

# Floorplan, macros, pins, scan swap and power grid. A new netlist starts the layout afresh.
$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_NETLIST) $$($(1)_FLOW_FILES)
	mkdir -p $$($(1)_RESULTS)
	rm -f $$($(1)_RESULTS)/1_synth.* $$($(1)_RESULTS)/2_* $$($(1)_RESULTS)/3_*
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$($(1)_FLOW_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_ORFS) floorplan

# Global placement with the scan stitch and the flow's checks
$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb
	rm -f $$($(1)_RESULTS)/3_*
	$$($(1)_ORFS) $$($(1)_RESULTS)/3_3_place_gp.odb

# Repair, detailed placement and setup repair after placement
$$($(1)_RESULTS)/3_6_place_repair_timing.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	rm -f $$($(1)_RESULTS)/3_4_* $$($(1)_RESULTS)/3_5_* $$($(1)_RESULTS)/3_6_* $$($(1)_RESULTS)/3_place.*
	$$($(1)_ORFS) place place_repair_timing

# DEF of a saved stage, for sign-off's early run and the floorplan check
$$($(1)_BUILD)/$(1).%.def: $$($(1)_RESULTS)/%.odb
	ODB_FILE=$$< DEF_FILE=$$@ $$(LAYPNR) -exit $$(FLOW_HOME)/scripts/write_def.tcl > $$@.log 2>&1

# Worst paths at placement, slow corner
$$($(1)_BUILD)/reports/placed_timing.txt: $$($(1)_RESULTS)/3_6_place_repair_timing.odb flow/common/report_placed.tcl
	@mkdir -p $$(dir $$@)
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	REPORT_STAGE=3_6_place_repair_timing REPORT_FILE=$$(CURDIR)/$$@

# Abstract and timing views of the placed design, one corner a session, from the layout's constraints
# without their driving cells
$$($(1)_BUILD)/views/$(1).lef: $$($(1)_RESULTS)/3_6_place_repair_timing.odb flow/common/write_views.tcl
	@mkdir -p $$(dir $$@)
	for corner in slow typ fast; do \
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$$$corner \
	CORNERS=$$$$corner VIEW_STAGE=3_6_place_repair_timing VIEW_DIR=$$(CURDIR)/$$(dir $$@) || exit 1; done

# Equivalence of the netlist after global placement (scan stitched) with the RTL
$$($(1)_BUILD)/eqcheck/report.json: $$($(1)_RESULTS)/3_3_place_gp.odb tools/eqcheck.sh
	$$(SHELL) tools/eqcheck.sh $(1) $$($(1)_BUILD) $$($(1)_RESULTS)/3_3_place_gp.odb "$$($(1)_SOURCES)"

.PHONY: $$($(1)_AREA)-synth $$($(1)_AREA)-counts $$($(1)_AREA)-floorplan $$($(1)_AREA)-global-place $$($(1)_AREA)-place
.PHONY: $$($(1)_AREA)-report $$($(1)_AREA)-views $$($(1)_AREA)-early $$($(1)_AREA)-check $$($(1)_AREA)-eqcheck $$($(1)_AREA)-ci
$$($(1)_AREA)-synth: $$($(1)_NETLIST)
$$($(1)_AREA)-counts: $$($(1)_BUILD)/counts/synth_cells.txt
$$($(1)_AREA)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$$($(1)_AREA)-global-place: $$($(1)_RESULTS)/3_3_place_gp.odb
$$($(1)_AREA)-place: $$($(1)_BUILD)/$(1).3_6_place_repair_timing.def
$$($(1)_AREA)-report: $$($(1)_BUILD)/reports/placed_timing.txt
$$($(1)_AREA)-views: $$($(1)_BUILD)/views/$(1).lef
$$($(1)_AREA)-eqcheck: $$($(1)_BUILD)/eqcheck/report.json

# CI: the flow through global placement, then sign-off's early run and the floorplan check on its DEF
$$($(1)_AREA)-early: $$($(1)_BUILD)/$(1).3_3_place_gp.def
	$$(SIGNOFF) run signoff/$(1).toml --early $$<
$$($(1)_AREA)-check: $$($(1)_BUILD)/$(1).3_3_place_gp.def
	$$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< --config $$($(1)_CONFIG)
$$($(1)_AREA)-ci: $$($(1)_AREA)-early $$($(1)_AREA)-check $$($(1)_AREA)-eqcheck
endef

$(eval $(call level_rules,lullaby_pe))

# Simulation of a file list in four states
.PHONY: sim
sim:
	$(POPPY) sim -f $(SIM_FILES) --top $(SIM_TOP) --seed $(SEED)

# ---- Top level (lullaby_top) ----
# The PE is a hardened block at the top: its RTL stays out of synthesis, so that lullaby_pe binds to the
# cell of its Liberty view. PE_VIEWS is the folder of its abstract and timing views.
PE_VIEWS ?= build/pe/views
TOP_SRAM := RM_IHPSG13_2P_512x32_c2_bm_bist
lullaby_top_AREA := top
lullaby_top_SOURCES := $(filter-out rtl/pe/%,$(call design_files,lullaby_top))
lullaby_top_LIBERTY := $(KIT_SLOW_LIB) $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib \
	views/adc_4ch12/adc_4ch12_slow_1p08V_125C.lib $(PE_VIEWS)/lullaby_pe_slow.lib
lullaby_top_LEF := $(KIT_LEFS) $(SRAM_DIR)/lef/$(TOP_SRAM).lef views/adc_4ch12/adc_4ch12.lef $(PE_VIEWS)/lullaby_pe.lef
lullaby_top_SDC := constraints/lullaby_top.func.sdc
lullaby_top_CONFIG := flow/top/config.mk
lullaby_top_FLOW_SDC := flow/top/flow.sdc
lullaby_top_RESETS := rst_n axi_aresetn

$(eval $(call level_rules,lullaby_top))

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
