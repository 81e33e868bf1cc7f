# Release 1.4: ECO 2 (STATUS bit 5 RES_HELD) in metal alone on both routed tops, included by tools.mk
# The patched sources come from make eco2-tree (ECO2_SRC). Each ECO runs as the flow variant eco2 on a copy
# of its base's routed database and writes under build/eco2/LEVEL.
ECO2_BUILD := build/eco2
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_SOURCES = $(filter-out $(ECO2_SRC)/rtl/pe/%,$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO2_SRC)/designs/lullaby_top.json 2>/dev/null))
ECO2_NETLIST := $(ECO2_BUILD)/synth/lullaby_top.v
ECO2_HANDOFF_WORK := $(HANDOFF_WORK)/eco2

# Synthesis of the patched RTL with the top's settings, for sign-off's equivalence check
$(ECO2_BUILD)/stamps/sources.sha: $(ECO2_SRC)/designs/lullaby_top.json FORCE
	$(call stamp_recipe,$@,$(ECO2_SOURCES),true)

$(ECO2_NETLIST): $(ECO2_BUILD)/stamps/sources.sha $(lullaby_top_SDC) tools/synth.tcl
	@mkdir -p $(dir $@)
	SYNTH_TOP=lullaby_top SYNTH_OUTPUT=$@ SYNTH_REPORTS=$(ECO2_BUILD)/synth SYNTH_STAGES=$(ECO2_BUILD)/synth/stages \
	SYNTH_THREADS=$(lullaby_top_THREADS) SYNTH_LIBERTY="$(lullaby_top_LIBERTY)" SYNTH_LEF="$(lullaby_top_LEF)" \
	SYNTH_SOURCES="$(ECO2_SOURCES)" SYNTH_SDC=$(lullaby_top_SDC) SYNTH_PARAMETERS="$(lullaby_top_PARAMETERS)" \
	SYNTH_RESETS="$(lullaby_top_RESETS)" \
	$(GATESYN) tools/synth.tcl > $(ECO2_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO2_BUILD)/synth/synth.log; exit 1)
	@grep -h 'FLOW-040' $(ECO2_BUILD)/synth/synth.log

.PHONY: eco2-synth
eco2-synth: $(ECO2_NETLIST)

# The STATUS select that the read leg taps: the net in the fan-in of target_data bits 0 and 4 that equals
# a read of STATUS (word 3 of the top's registers), from the base's routed netlist
ECO2_TAP_ARGS := --endpoint 'u_regs.target_data[4]$$$$*/D' --endpoint 'u_regs.target_data[0]$$$$*/D' \
	--source 'valid=u_bridge.request_valid$$$$*' --source 'write=u_bridge.request_write$$$$*' \
	$(foreach bit,2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17,--source 'a$(bit)=u_bridge.request_addr[$(bit)]$$$$*') \
	$(foreach bit,5 6 7 8 9 10 11 12 13 14 15 16 17,--bias a$(bit)=0) \
	--function 'valid & ~write & ~(a5|a6|a7|a8|a9|a10|a11|a12|a13|a14|a15|a16|a17) & ~a4 & a3 & a2'

# $(1) level, $(2) its build area, $(3) the variable of its flow call, $(4) its routed base results
define eco2_rules
$(1)_ECO2_RESULTS := $$(CURDIR)/build/$(2)/flow/results/ihp-sg13g2/$(1)/eco2
$(1)_ORFS_ECO2 = $$($(3)) FLOW_VARIANT=eco2 -o $$($(1)_ECO2_RESULTS)/1_2_yosys.v -o $$($(1)_ECO2_RESULTS)/1_2_yosys.sdc
$(1)_ECO2_OUT := $(ECO2_BUILD)/$(1)
$(1)_ECO2_SIGNOFF_OUT ?= build/signoff/$(1)_eco2

$$($(1)_ECO2_OUT)/taps.txt: $(4)/6_final.odb scripts/eco_taps.py
	@mkdir -p $$(dir $$@)
	$$(PYTHON) scripts/eco_taps.py --netlist $(4)/6_final.v --liberty $(KIT_SLOW_LIB) $(ECO2_TAP_ARGS) > $$@.new
	mv $$@.new $$@

$(ECO2_BUILD)/stamps/$(1).sha: FORCE
	$$(call stamp_recipe,$$@,flow/common/eco2.tcl,$$(call settings_of,$$($(1)_CONFIG),$$(ECO2_SETTINGS)))

$$($(1)_ECO2_RESULTS)/6_1_fill.odb: $(4)/6_final.odb $(ECO2_BUILD)/stamps/$(1).sha $$($(1)_ECO2_OUT)/taps.txt
	rm -rf $$($(1)_ECO2_RESULTS)
	mkdir -p $$($(1)_ECO2_RESULTS)
	cp $(4)/1_2_yosys.v $(4)/1_2_yosys.sdc $(4)/5_route.sdc $$($(1)_ECO2_RESULTS)/
	cp $(4)/6_final.odb $$($(1)_ECO2_RESULTS)/6_0_eco2_start.odb
	cp $(4)/6_final.sdc $$($(1)_ECO2_RESULTS)/6_0_eco2_start.sdc
	$$($(1)_ORFS_ECO2) run RUN_SCRIPT=$$(CURDIR)/flow/common/eco2.tcl RUN_LOG_NAME_STEM=6_0_eco2 \
	ECO_TAPS=$$(CURDIR)/$$($(1)_ECO2_OUT)/taps.txt
	test -f $$@

$$($(1)_ECO2_RESULTS)/6_final.odb: $$($(1)_ECO2_RESULTS)/6_1_fill.odb
	$$($(1)_ORFS_ECO2) do-6_1_fill.sdc do-6_final.sdc do-6_report

$$(eval $$(call top_gds_rules,$(1)_ORFS_ECO2,$$($(1)_ECO2_RESULTS),$$($(1)_ECO2_OUT)/$(1).gds))

$$($(1)_ECO2_OUT)/$(1).def: $$($(1)_ECO2_RESULTS)/6_final.odb
	cp $$($(1)_ECO2_RESULTS)/6_final.def $$@
$$($(1)_ECO2_OUT)/$(1).final.v: $$($(1)_ECO2_RESULTS)/6_final.odb flow/common/write_timing_netlist.tcl
	ODB_FILE=$$< NETLIST_FILE=$$@ $$(LAYPNR) -exit flow/common/write_timing_netlist.tcl > $$@.log 2>&1

# Clock tree on extracted wires, each corner in a session of its own, and the floorplan check
$$($(1)_ECO2_OUT)/reports/clock_final.txt: $$($(1)_ECO2_RESULTS)/6_final.odb flow/top/clock_report.tcl
	@mkdir -p $$(dir $$@)
	for corner in slow fast; do \
	$$($(1)_ORFS_ECO2) run RUN_SCRIPT=$$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$$$corner \
	CORNERS=$$$$corner REPORT_STAGE=6_final REPORT_FILE=$$(CURDIR)/$$@.$$$$corner || exit 1; done
	cat $$@.slow $$@.fast > $$@
$$($(1)_ECO2_OUT)/reports/floorplan_routed.txt: $$($(1)_ECO2_OUT)/$(1).def scripts/check_floorplan.py $$($(1)_CONFIG)
	@mkdir -p $$(dir $$@)
	PE_VIEWS=$$(PE_VIEWS) $$(PYTHON) scripts/check_floorplan.py --level $(1) --def $$< \
	--config $$($(1)_CONFIG) --placed > $$@.new || (cat $$@.new; exit 1)
	mv $$@.new $$@

# Netlist with the chains for the scan flush
$$(VERIFY_DIR)/scan/$(1)_eco2.v: $$($(1)_ECO2_RESULTS)/6_final.odb tests/scan/write_netlist.tcl
	@mkdir -p $$(dir $$@)
	ODB_FILE=$$< NETLIST_FILE=$$(CURDIR)/$$@ $$(LAYPNR) -exit tests/scan/write_netlist.tcl > $$@.log 2>&1

.PHONY: $(1)-eco2-layout $(1)-eco2-reports $(1)-eco2-signoff
$(1)-eco2-layout: $$($(1)_ECO2_OUT)/$(1).def $$($(1)_ECO2_OUT)/$(1).final.v $$($(1)_ECO2_OUT)/$(1).gds
$(1)-eco2-reports: $$($(1)_ECO2_OUT)/reports/clock_final.txt $$($(1)_ECO2_OUT)/reports/floorplan_routed.txt
$(1)-eco2-signoff: $(1)-eco2-layout $(1)-eco2-reports $(ECO2_NETLIST)
	$$(SIGNOFF) run signoff/$(1)_eco2.toml -j 6 -D pe_views=$$(PE_VIEWS) -D pe_gds=$$(PE_GDS) \
	--out $$($(1)_ECO2_SIGNOFF_OUT) $$(SIGNOFF_ARGS)

# Hand-off views from the ECO's own sign-off run, one corner a session, and the netlist with supply pins
# for LVS. Both are written under the hand-off's work folder and named after the ECO level.
$(1)_ECO2_VIEWS := $(ECO2_HANDOFF_WORK)/views/$(1)_eco2
$(1)_ECO2_SUPPLY_NETLIST := $(ECO2_HANDOFF_WORK)/netlists/$(1)_eco2.pg.v

$$($(1)_ECO2_VIEWS)/$(1)_eco2.lef: $$($(1)_ECO2_SIGNOFF_OUT)/report.json $$(VIEWS_SCRIPTS)
	$$(PYTHON) scripts/signoff_views.py --timer "$$(LAYPNR) -exit" --mux-timer "$$(VIEWS_TIMER)" --jobs $$(VIEWS_THREADS) --level $(1)_eco2 \
	--odb $$($(1)_ECO2_RESULTS)/6_final.odb --sdc $$($(1)_ECO2_RESULTS)/6_final.sdc --def $$($(1)_ECO2_OUT)/$(1).def \
	--signoff $$($(1)_ECO2_SIGNOFF_OUT) --pe-views $$(PE_VIEWS) --out $$($(1)_ECO2_VIEWS) \
	--work $(ECO2_HANDOFF_WORK)/views_work/$(1)_eco2

$$($(1)_ECO2_SUPPLY_NETLIST): $$($(1)_ECO2_RESULTS)/6_final.odb flow/common/write_supply_netlist.tcl
	@mkdir -p $$(dir $$@)
	ODB_FILE=$$< NETLIST_FILE=$$@ $$(LAYPNR) -exit flow/common/write_supply_netlist.tcl > $$@.log 2>&1

.PHONY: $(1)-eco2-views-signoff
$(1)-eco2-views-signoff: $$($(1)_ECO2_VIEWS)/$(1)_eco2.lef
endef

$(eval $(call eco2_rules,lullaby_top,top,TOP_ORFS,$(TOP_ECO_RESULTS)))
$(eval $(call eco2_rules,lullaby_top_2x2,top_2x2,TOP2X2_ORFS,$(TOP2X2_ECO_RESULTS)))
