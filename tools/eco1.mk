# Release 1.1: functional ECO 1 on the routed release 1.0 top, included by tools.mk
# The patched sources come from make eco1-tree (ECO1_SRC). The ECO runs as the flow variant eco1 on a
# copy of the release 1.0 database, $(TOP_ECO_RESULTS)/6_final.odb, and writes under build/eco1.
ECO1_BUILD := build/eco1
ECO1_SOURCES = $(filter-out $(ECO1_SRC)/rtl/pe/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO1_SRC)/designs/lullaby_top.json 2>/dev/null))
ECO1_NETLIST := $(ECO1_BUILD)/synth/lullaby_top.v

# Synthesis of the patched RTL with the top's settings, for sign-off's equivalence check. The stamp
# follows the content of the patched sources, which the tree rewrites on every change of a patch.
$(ECO1_BUILD)/stamps/sources.sha: $(ECO1_SRC)/designs/lullaby_top.json FORCE
	$(call stamp_recipe,$@,$(ECO1_SOURCES),true)

$(ECO1_NETLIST): $(ECO1_BUILD)/stamps/sources.sha $(lullaby_top_SDC) tools/synth.tcl
	@mkdir -p $(dir $@)
	SYNTH_TOP=lullaby_top SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(ECO1_BUILD)/synth SYNTH_STAGES=$(ECO1_BUILD)/synth/stages \
	SYNTH_THREADS=$(lullaby_top_THREADS) SYNTH_LIBERTY="$(lullaby_top_LIBERTY)" SYNTH_LEF="$(lullaby_top_LEF)" \
	SYNTH_SOURCES="$(ECO1_SOURCES)" SYNTH_SDC=$(lullaby_top_SDC) SYNTH_PARAMETERS="$(lullaby_top_PARAMETERS)" \
	SYNTH_RESETS="$(lullaby_top_RESETS)" \
	$(GATESYN) tools/synth.tcl > $(ECO1_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO1_BUILD)/synth/synth.log; exit 1)
	@grep -h 'FLOW-040' $(ECO1_BUILD)/synth/synth.log

.PHONY: eco1-synth
eco1-synth: $(ECO1_NETLIST)

# The ECO as the flow variant eco1, from a copy of the release database. The flow's final step and GDS
# step then run on its result.
TOP_ECO1_RESULTS := $(CURDIR)/build/top/flow/results/ihp-sg13g2/lullaby_top/eco1
TOP_ORFS_ECO1 = $(TOP_ORFS) FLOW_VARIANT=eco1 -o $(TOP_ECO1_RESULTS)/1_2_yosys.v -o $(TOP_ECO1_RESULTS)/1_2_yosys.sdc

$(ECO1_BUILD)/stamps/eco1.sha: FORCE
	$(call stamp_recipe,$@,flow/top/eco1.tcl,true)

$(TOP_ECO1_RESULTS)/6_1_fill.odb: $(TOP_ECO_RESULTS)/6_final.odb $(ECO1_BUILD)/stamps/eco1.sha
	rm -rf $(TOP_ECO1_RESULTS)
	mkdir -p $(TOP_ECO1_RESULTS)
	cp $(TOP_ECO_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.sdc $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO1_RESULTS)/
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO1_RESULTS)/6_0_eco1_start.odb
	cp $(TOP_ECO_RESULTS)/6_final.sdc $(TOP_ECO1_RESULTS)/6_0_eco1_start.sdc
	$(TOP_ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/top/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1
	test -f $@

$(TOP_ECO1_RESULTS)/6_final.odb: $(TOP_ECO1_RESULTS)/6_1_fill.odb
	$(TOP_ORFS_ECO1) do-6_1_fill.sdc do-6_final.sdc do-6_report

# Layout under fixed names
$(ECO1_BUILD)/lullaby_top.def: $(TOP_ECO1_RESULTS)/6_final.odb
	cp $(TOP_ECO1_RESULTS)/6_final.def $@
$(ECO1_BUILD)/lullaby_top.final.v: $(TOP_ECO1_RESULTS)/6_final.odb
	cp $(TOP_ECO1_RESULTS)/6_final.v $@

.PHONY: eco1-layout
eco1-layout: $(ECO1_BUILD)/lullaby_top.def $(ECO1_BUILD)/lullaby_top.final.v

# GDS of the ECO layout, streamed without the PE and merged with each cell once
$(eval $(call top_gds_rules,TOP_ORFS_ECO1,$(TOP_ECO1_RESULTS),$(ECO1_BUILD)/lullaby_top.gds))

eco1-layout: $(ECO1_BUILD)/lullaby_top.gds

# Clock tree of the ECO layout on extracted wires, each corner in a session of its own, and the
# floorplan check on its routed DEF
$(ECO1_BUILD)/reports/clock_final.txt: $(TOP_ECO1_RESULTS)/6_final.odb flow/top/clock_report.tcl
	@mkdir -p $(dir $@)
	for corner in slow fast; do \
	$(TOP_ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$corner \
	CORNERS=$$corner REPORT_STAGE=6_final REPORT_FILE=$(CURDIR)/$@.$$corner || exit 1; done
	cat $@.slow $@.fast > $@
$(ECO1_BUILD)/reports/floorplan_routed.txt: $(ECO1_BUILD)/lullaby_top.def scripts/check_floorplan.py $(lullaby_top_CONFIG)
	@mkdir -p $(dir $@)
	PE_VIEWS=$(PE_VIEWS) $(PYTHON) scripts/check_floorplan.py --level lullaby_top --def $< \
	--config $(lullaby_top_CONFIG) --placed > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

# Sign-off of the ECO configuration. The PE's own run must stand under build/signoff, where the levels
# check looks for it.
ECO1_SIGNOFF_OUT ?= build/signoff/lullaby_top_eco1
ECO1_PE_VIEWS ?= build/pe/views_signoff
.PHONY: eco1-reports eco1-signoff
eco1-reports: $(ECO1_BUILD)/reports/clock_final.txt $(ECO1_BUILD)/reports/floorplan_routed.txt
eco1-signoff: eco1-layout eco1-reports $(ECO1_NETLIST) $(ECO1_PE_VIEWS)/lullaby_pe.lef build/top/lullaby_top.def
	$(SIGNOFF) run signoff/lullaby_top_eco1.toml -j 6 -D pe_views=$(ECO1_PE_VIEWS) -D pe_gds=$(PE_GDS) \
	--out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Netlist of the ECO layout for the scan shift simulation, whose chains hold the new flop
$(VERIFY_DIR)/scan/lullaby_top_eco1.v: $(TOP_ECO1_RESULTS)/6_final.odb tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$(CURDIR)/$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl > $@.log 2>&1

# Hand-off of release 1.1: the PE as released, with views from its sign-off parasitics, and the ECO top with
# views from the parasitics of its own sign-off run
ECO1_TOP_VIEWS := $(ECO1_BUILD)/views_signoff
$(ECO1_BUILD)/lullaby_top.pg.v: $(TOP_ECO1_RESULTS)/6_final.odb flow/common/write_supply_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit flow/common/write_supply_netlist.tcl > $@.log 2>&1

ECO1_VIEWS_SETTINGS = TOP_SIGNOFF_VIEWS=$(ECO1_TOP_VIEWS) TOP_VIEWS_RESULTS=$(TOP_ECO1_RESULTS) \
	TOP_VIEWS_DEF=$(ECO1_BUILD)/lullaby_top.def TOP_SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) PE_VIEWS=$(ECO1_PE_VIEWS)
# The stand-alone constraints take their clock arrivals in sta, sign-off's timer. In laypnr's session the
# register nearest the mean arrival of clk came out another one than sign-off's, whose late arrival lay 7.7 ps
# apart, and the read-back of the top's shift mode at fast then missed sign-off's setup by 7.4 ps.
ECO1_HANDOFF_SETTINGS = HANDOFF_SDC_TIMER="sta -no_splash -exit" \
	HANDOFF_TOP_LAYOUT=$(ECO1_BUILD) HANDOFF_PE_VIEWS=$(PE_SIGNOFF_VIEWS) \
	HANDOFF_TOP_VIEWS=$(ECO1_TOP_VIEWS) HANDOFF_TOP_PE_VIEWS=$(ECO1_PE_VIEWS) TOP_SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
	HANDOFF_INPUTS="pe-layout pe-views-signoff eco1-layout eco1-top-views build/pe/lullaby_pe.pg.v \
	$(ECO1_BUILD)/lullaby_top.pg.v"

.PHONY: eco1-top-views eco1-handoff eco1-handoff-check eco1-views-check
eco1-top-views:
	$(MAKE) --no-print-directory top-views-signoff $(ECO1_VIEWS_SETTINGS)
eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_SETTINGS)
eco1-handoff-check:
	$(MAKE) --no-print-directory handoff-check TOP_SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) HANDOFF_TOP_LAYOUT=$(ECO1_BUILD)
eco1-views-check:
	$(MAKE) --no-print-directory pe-views-check
	$(MAKE) --no-print-directory top-views-check $(ECO1_VIEWS_SETTINGS) CHECK_TOP_VIEWS=$(ECO1_TOP_VIEWS)
