# The long-line derivative's levels, included at the end of tools.mk

# ---- PE of the long-line derivative (lullaby_pe_1k) ----
# The base PE's flow with 1024-word data SRAMs, in flow/pe_1k under build/pe_1k
PE1K_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist
lullaby_pe_1k_AREA := pe_1k
lullaby_pe_1k_THREADS := 4
lullaby_pe_1k_LIBERTY := $(KIT_SLOW_LIB) $(foreach sram,$(PE1K_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
lullaby_pe_1k_LEF := $(KIT_LEFS) $(foreach sram,$(PE1K_SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
lullaby_pe_1k_SDC := constraints/lullaby_pe_1k.func.sdc
lullaby_pe_1k_CONFIG := flow/pe_1k/config.mk
lullaby_pe_1k_FLOW_SDC := flow/pe_1k/flow.sdc
lullaby_pe_1k_RESETS := rst_n
# The design description names the sources; without it the level has none, and synthesis stops for want of it.
lullaby_pe_1k_SOURCES := $(if $(wildcard designs/lullaby_pe_1k.json),$(call design_files,lullaby_pe_1k))

lullaby_pe_1k_FLOORPLAN_FILES := flow/pe_1k/flow.sdc constraints/lullaby_pe_1k.func.sdc flow/pe_1k/macros.tcl \
	flow/pe_1k/pins.tcl flow/pe_1k/rows.tcl flow/pe_1k/pdn.tcl flow/common/tracks.tcl flow/common/fastroute.tcl \
	flow/common/scan_swap.tcl flow/common/check_supply.tcl
lullaby_pe_1k_PLACE_FILES := $(lullaby_pe_PLACE_FILES)
lullaby_pe_1k_CTS_FILES := flow/pe_1k/pre_cts.tcl flow/pe_1k/post_cts.tcl flow/pe_1k/sram_leads.tcl \
	flow/common/post_cts.tcl
lullaby_pe_1k_ROUTE_FILES := flow/pe_1k/pre_grt.tcl

# laypnr's tree builder as for the base PE (tools.mk)
lullaby_pe_1k_CTS_ARGS := $(lullaby_pe_CTS_ARGS)

$(eval $(call level_rules,lullaby_pe_1k))

# The equivalence check reads the 1024-word SRAM's Liberty view as well
$(lullaby_pe_1k_BUILD)/eqcheck/report.json: export EQCHECK_SRAMS = \
	$(foreach sram,$(PE1K_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)

PE1K_RESULTS := $(lullaby_pe_1k_RESULTS)
PE1K_ECO_RESULTS := $(CURDIR)/build/pe_1k/flow/results/ihp-sg13g2/lullaby_pe_1k/eco
PE1K_ORFS_ECO = $(lullaby_pe_1k_ORFS) FLOW_VARIANT=eco -o $(PE1K_ECO_RESULTS)/1_2_yosys.v \
	-o $(PE1K_ECO_RESULTS)/1_2_yosys.sdc
PE1K_REPORTS := build/pe_1k/reports
PE1K_VIEWS_DIR := build/pe_1k/views

# SRAM clock leads and the worst SRAM paths: a saved stage on placement estimates, and the final layout on
# its extracted wires
$(PE1K_REPORTS)/sram_leads_%.txt: $(PE1K_RESULTS)/%.odb flow/pe_1k/report_leads.tcl flow/pe_1k/sram_leads.tcl
	@mkdir -p $(dir $@)
	$(lullaby_pe_1k_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pe_1k/report_leads.tcl RUN_LOG_NAME_STEM=sram_leads_$* \
	REPORT_STAGE=$* REPORT_FILE=$(CURDIR)/$@
$(PE1K_REPORTS)/sram_leads_final.txt: $(foreach corner,slow fast,$(PE1K_VIEWS_DIR)/lullaby_pe_1k_$(corner).spef) \
		flow/pe_1k/report_leads.tcl flow/pe_1k/sram_leads.tcl
	@mkdir -p $(dir $@)
	$(PE1K_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/pe_1k/report_leads.tcl RUN_LOG_NAME_STEM=sram_leads_final \
	REPORT_STAGE=6_final REPORT_SPEF_DIR=$(CURDIR)/$(PE1K_VIEWS_DIR) REPORT_FILE=$(CURDIR)/$@

# The lead check seen to stop: the tree stage once more, in a flow variant of its own, with a need that no
# tap can meet. The target fails unless the flow stops with the check's own message.
PE1K_FAULT_RESULTS := $(CURDIR)/build/pe_1k/flow/results/ihp-sg13g2/lullaby_pe_1k/lead_fault
PE1K_FAULT_NEED ?= 0.60
.PHONY: pe_1k-lead-fault
pe_1k-lead-fault: $(PE1K_RESULTS)/3_6_place_repair_timing.odb
	rm -rf $(PE1K_FAULT_RESULTS)
	mkdir -p $(PE1K_FAULT_RESULTS) $(PE1K_REPORTS)
	cp $(PE1K_RESULTS)/1_2_yosys.v $(PE1K_RESULTS)/1_2_yosys.sdc $(PE1K_RESULTS)/3_place.odb \
	$(PE1K_RESULTS)/3_place.sdc $(PE1K_FAULT_RESULTS)/
	! $(lullaby_pe_1k_ORFS) FLOW_VARIANT=lead_fault -o $(PE1K_FAULT_RESULTS)/1_2_yosys.v \
	-o $(PE1K_FAULT_RESULTS)/1_2_yosys.sdc SRAM_CLOCK_DATA_NEED=$(PE1K_FAULT_NEED) do-4_1_cts \
	> $(PE1K_REPORTS)/lead_fault.log 2>&1
	grep 'FLW-0972' $(PE1K_REPORTS)/lead_fault.log

# ECO on the routed PE, as the base PE's: its own flow variant from a copy of the final database
build/pe_1k/stamps/eco.sha: FORCE
	$(call stamp_recipe,$@,flow/pe_1k/eco.tcl,$(call settings_of,$(lullaby_pe_1k_CONFIG),$(ECO_SETTINGS)))

$(PE1K_ECO_RESULTS)/6_1_fill.odb: $(PE1K_RESULTS)/6_final.odb build/pe_1k/stamps/eco.sha
	rm -rf $(PE1K_ECO_RESULTS)
	mkdir -p $(PE1K_ECO_RESULTS)
	cp $(PE1K_RESULTS)/1_2_yosys.v $(PE1K_RESULTS)/1_2_yosys.sdc $(PE1K_RESULTS)/5_route.sdc $(PE1K_ECO_RESULTS)/
	cp $(PE1K_RESULTS)/6_final.odb $(PE1K_ECO_RESULTS)/6_0_eco_start.odb
	cp $(PE1K_RESULTS)/6_final.sdc $(PE1K_ECO_RESULTS)/6_0_eco_start.sdc
	$(PE1K_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/pe_1k/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(PE1K_ECO_RESULTS)/6_final.odb: $(PE1K_ECO_RESULTS)/6_1_fill.odb
	$(PE1K_ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report

$(PE1K_ECO_RESULTS)/6_final.gds: $(PE1K_ECO_RESULTS)/6_final.odb
	$(PE1K_ORFS_ECO) do-gds

# Hand-off layout under fixed names, the GDS with its dates zeroed
build/pe_1k/lullaby_pe_1k.def: $(PE1K_ECO_RESULTS)/6_final.odb
	cp $(PE1K_ECO_RESULTS)/6_final.def $@
build/pe_1k/lullaby_pe_1k.gds: $(PE1K_ECO_RESULTS)/6_final.gds scripts/gds_fixed_dates.py
	$(PYTHON) scripts/gds_fixed_dates.py $< $@
build/pe_1k/lullaby_pe_1k.final.v: $(PE1K_ECO_RESULTS)/6_final.odb flow/common/write_timing_netlist.tcl
	$(TIMING_NETLIST)
build/pe_1k/lullaby_pe_1k.pg.v: $(PE1K_ECO_RESULTS)/6_final.odb flow/common/write_supply_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit flow/common/write_supply_netlist.tcl > $@.log 2>&1

# Parasitics of the routed PE, scaled for the slow and fast corners as sign-off extracts them
$(PE1K_VIEWS_DIR)/lullaby_pe_1k_typ.spef: $(PE1K_ECO_RESULTS)/6_final.odb flow/common/extract.tcl
	@mkdir -p $(dir $@)
	$(PE1K_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/extract.tcl RUN_LOG_NAME_STEM=extract \
	EXTRACT_STAGE=6_final SPEF_FILE=$(CURDIR)/$@
$(PE1K_VIEWS_DIR)/lullaby_pe_1k_slow.spef: $(PE1K_VIEWS_DIR)/lullaby_pe_1k_typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 1.12 PF/' $< > $@
$(PE1K_VIEWS_DIR)/lullaby_pe_1k_fast.spef: $(PE1K_VIEWS_DIR)/lullaby_pe_1k_typ.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT 0.88 PF/' $< > $@

# Release views of the routed PE: abstract and one timing view a corner, each corner in a session of its own
$(PE1K_VIEWS_DIR)/lullaby_pe_1k.lef: $(foreach corner,slow typ fast,$(PE1K_VIEWS_DIR)/lullaby_pe_1k_$(corner).spef) \
		flow/common/write_views.tcl
	for corner in slow typ fast; do \
	$(PE1K_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	CORNERS=$$corner VIEW_STAGE=6_final VIEW_SPEF=$(CURDIR)/$(PE1K_VIEWS_DIR)/lullaby_pe_1k_$$corner.spef \
	VIEW_DIR=$(CURDIR)/$(PE1K_VIEWS_DIR) || exit 1; done

# Early views for the top, from a saved stage on placement estimates (PE1K_EARLY_STAGE, after the tree by
# default), so that the top can be placed before the PE is routed. The routed PE's views replace them.
PE1K_EARLY_STAGE ?= 4_cts
.PHONY: pe_1k-views-early
pe_1k-views-early: $(PE1K_RESULTS)/$(PE1K_EARLY_STAGE).odb flow/common/write_views.tcl
	@mkdir -p $(PE1K_VIEWS_DIR)
	for corner in slow typ fast; do \
	$(lullaby_pe_1k_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_early_$$corner \
	CORNERS=$$corner VIEW_STAGE=$(PE1K_EARLY_STAGE) VIEW_DIR=$(CURDIR)/$(PE1K_VIEWS_DIR) || exit 1; done

# Views from sign-off's parasitics, for the top's own sign-off and the hand-off
PE1K_SIGNOFF_OUT ?= build/signoff/lullaby_pe_1k
PE1K_SIGNOFF_VIEWS := build/pe_1k/views_signoff
$(PE1K_SIGNOFF_VIEWS)/lullaby_pe_1k.lef: $(PE1K_SIGNOFF_OUT)/report.json $(VIEWS_SCRIPTS)
	$(PYTHON) scripts/signoff_views.py --timer "$(LAYPNR) -exit" --mux-timer "$(VIEWS_TIMER)" --jobs $(VIEWS_THREADS) --level lullaby_pe_1k \
	--odb $(PE1K_ECO_RESULTS)/6_final.odb --sdc $(PE1K_ECO_RESULTS)/6_final.sdc --def build/pe_1k/lullaby_pe_1k.def \
	--signoff $(PE1K_SIGNOFF_OUT) --out $(PE1K_SIGNOFF_VIEWS) --work build/views_work/lullaby_pe_1k

# Layout picture, drawn by OpenROAD from the hand-off DEF
doc/images/lullaby_pe_1k.png: build/pe_1k/lullaby_pe_1k.def flow/common/picture.tcl
	@mkdir -p $(dir $@) build/pe_1k/picture
	PICTURE_LEFS="$(lullaby_pe_1k_LEF)" PICTURE_DEF=build/pe_1k/lullaby_pe_1k.def \
	PICTURE_FILE=build/pe_1k/picture/lullaby_pe_1k.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > build/pe_1k/picture/picture.log 2>&1
	convert build/pe_1k/picture/lullaby_pe_1k.png -colors 32 png8:$@

.PHONY: pe_1k-eco pe_1k-layout pe_1k-views pe_1k-picture pe_1k-check-final pe_1k-leads pe_1k-signoff
.PHONY: pe_1k-views-signoff
pe_1k-eco: $(PE1K_ECO_RESULTS)/6_final.gds
pe_1k-layout: build/pe_1k/lullaby_pe_1k.def build/pe_1k/lullaby_pe_1k.gds build/pe_1k/lullaby_pe_1k.final.v \
	build/pe_1k/lullaby_pe_1k.pg.v
pe_1k-views: $(PE1K_VIEWS_DIR)/lullaby_pe_1k.lef
pe_1k-picture: doc/images/lullaby_pe_1k.png
pe_1k-leads: $(PE1K_REPORTS)/sram_leads_4_cts.txt $(PE1K_REPORTS)/sram_leads_final.txt
pe_1k-views-signoff: $(PE1K_SIGNOFF_VIEWS)/lullaby_pe_1k.lef

# Floorplan, scan and routing-layer targets held to the hand-off DEF
pe_1k-check-final: build/pe_1k/lullaby_pe_1k.def
	$(PYTHON) scripts/check_floorplan.py --level lullaby_pe_1k --def $< --config $(lullaby_pe_1k_CONFIG) --placed

# The whole PE from its sources: the patched bench, layout, ECO, views, the project's own check and the
# sign-off run
pe_1k-signoff: tb-1k pe_1k-layout pe_1k-views pe_1k-check-final $(lullaby_pe_1k_NETLIST)
	$(SIGNOFF) run signoff/lullaby_pe_1k.toml -j $(lullaby_pe_1k_THREADS) --out $(PE1K_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# ---- Long-line top (lullaby_top_1k) ----
# Four lullaby_pe_1k blocks in the row outline, laid out in flow/top_1k under build/top_1k. The PE binds to
# the cell of its Liberty view, as at lullaby_top, and PE_1K_VIEWS is the folder of its views.
PE_1K_VIEWS ?= build/pe_1k/views
PE_1K_GDS ?= build/pe_1k/lullaby_pe_1k.gds
TOP_1K_SRAMS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
lullaby_top_1k_AREA := top_1k
lullaby_top_1k_THREADS := 4
lullaby_top_1k_SOURCES := $(filter-out rtl/pe/%,$(if $(wildcard designs/lullaby_top_1k.json),$(call design_files,lullaby_top_1k)))
lullaby_top_1k_LIBERTY := $(KIT_SLOW_LIB) $(foreach sram,$(TOP_1K_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
	views/adc_4ch12/adc_4ch12_slow_1p08V_125C.lib $(PE_1K_VIEWS)/lullaby_pe_1k_slow.lib
lullaby_top_1k_LEF := $(KIT_LEFS) $(foreach sram,$(TOP_1K_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
	views/adc_4ch12/adc_4ch12.lef $(PE_1K_VIEWS)/lullaby_pe_1k.lef
lullaby_top_1k_SDC := constraints/lullaby_top_1k.func.sdc
lullaby_top_1k_CONFIG := flow/top_1k/config.mk
lullaby_top_1k_FLOW_SDC := flow/top_1k/flow.sdc
lullaby_top_1k_RESETS := rst_n axi_aresetn

# The derivative's scripts by stage, with those it borrows from flow/top
lullaby_top_1k_FLOORPLAN_FILES := flow/top_1k/flow.sdc constraints/lullaby_top_1k.func.sdc flow/top_1k/macros.tcl \
	flow/top_1k/pins.tcl flow/top/rows.tcl flow/top_1k/pdn.tcl flow/top/analog.tcl flow/common/tracks.tcl \
	flow/common/scan_swap.tcl flow/common/check_supply.tcl $(PE_1K_VIEWS)/lullaby_pe_1k.lef views/adc_4ch12/adc_4ch12.lef
lullaby_top_1k_PLACE_FILES := flow/top_1k/pre_place.tcl flow/top/analog_inputs.tcl flow/common/spares.tcl \
	scripts/spare_sites.py flow/top_1k/post_place.tcl flow/top/reset_tree.tcl flow/common/spare_reach.tcl \
	flow/common/post_global_place.tcl flow/common/scan_stitch.tcl flow/common/flow_checks.tcl
lullaby_top_1k_CTS_FILES := flow/top/pre_cts.tcl flow/top_1k/post_cts.tcl flow/top_1k/lead_check.tcl \
	flow/common/post_cts.tcl $(foreach corner,slow typ fast,$(PE_1K_VIEWS)/lullaby_pe_1k_$(corner).lib)
lullaby_top_1k_ROUTE_FILES := flow/common/fastroute.tcl flow/top_1k/pre_grt.tcl flow/top_1k/antennas.tcl

$(eval $(call level_rules,lullaby_top_1k))

TOP_1K_RESULTS := $(lullaby_top_1k_RESULTS)
TOP_1K_BUILD := $(lullaby_top_1k_BUILD)
TOP_1K_ORFS = $(lullaby_top_1k_ORFS) PE_1K_VIEWS=$(PE_1K_VIEWS)
$(TOP_1K_RESULTS)/2_floorplan.odb: | $(PE_1K_VIEWS)/lullaby_pe_1k.lef

# Clock tree report at each corner, each in a session of its own; global routing waits for it
$(TOP_1K_BUILD)/reports/clock_cts.txt: $(TOP_1K_RESULTS)/4_cts.odb flow/top_1k/clock_report.tcl
	@mkdir -p $(dir $@)
	for corner in slow fast; do \
	$(TOP_1K_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top_1k/clock_report.tcl RUN_LOG_NAME_STEM=clock_cts_$$corner \
	CORNERS=$$corner REPORT_STAGE=4_cts REPORT_FILE=$(CURDIR)/$@.$$corner || exit 1; done
	cat $@.slow $@.fast > $@
$(TOP_1K_RESULTS)/5_1_grt.odb: $(TOP_1K_BUILD)/reports/clock_cts.txt

# The SRAM lead check seen to stop: the tree stage again in a flow variant of its own, with u_stage1's lead
# planned at 0.30 ns against its need of about 0.57 ns. The target passes only if the flow stops on the lead.
TOP_1K_FAULT_RESULTS := $(CURDIR)/$(TOP_1K_BUILD)/flow/results/ihp-sg13g2/lullaby_top_1k/lead_fault
.PHONY: top_1k-lead-fault
top_1k-lead-fault: $(TOP_1K_RESULTS)/3_6_place_repair_timing.odb
	rm -rf $(TOP_1K_FAULT_RESULTS)
	mkdir -p $(TOP_1K_FAULT_RESULTS) $(TOP_1K_BUILD)/reports
	cp $(addprefix $(TOP_1K_RESULTS)/,1_2_yosys.v 1_2_yosys.sdc 3_place.odb 3_place.sdc) $(TOP_1K_FAULT_RESULTS)/
	! $(TOP_1K_ORFS) FLOW_VARIANT=lead_fault 'SRAM_CLOCK_LEADS=u_staging.u_stage1.u_macro 0.30 u_staging.u_stage0.u_macro 0.30' \
	-o $(TOP_1K_FAULT_RESULTS)/1_2_yosys.v -o $(TOP_1K_FAULT_RESULTS)/1_2_yosys.sdc do-4_1_cts \
	> $(TOP_1K_BUILD)/reports/lead_fault.log 2>&1
	grep -A1 'SRAM lead check' $(TOP_1K_BUILD)/reports/lead_fault.log
	rm -rf $(TOP_1K_FAULT_RESULTS)

# ECO on the routed layout as its own flow variant, with flow/top/eco.tcl
TOP_1K_ECO_RESULTS := $(CURDIR)/$(TOP_1K_BUILD)/flow/results/ihp-sg13g2/lullaby_top_1k/eco
TOP_1K_ORFS_ECO = $(TOP_1K_ORFS) FLOW_VARIANT=eco -o $(TOP_1K_ECO_RESULTS)/1_2_yosys.v -o $(TOP_1K_ECO_RESULTS)/1_2_yosys.sdc

$(TOP_1K_BUILD)/stamps/eco.sha: FORCE
	$(call stamp_recipe,$@,flow/top/eco.tcl,$(call settings_of,$(lullaby_top_1k_CONFIG),ECO_))

$(TOP_1K_ECO_RESULTS)/6_1_fill.odb: $(TOP_1K_RESULTS)/6_final.odb $(TOP_1K_BUILD)/stamps/eco.sha
	rm -rf $(TOP_1K_ECO_RESULTS)
	mkdir -p $(TOP_1K_ECO_RESULTS)
	cp $(TOP_1K_RESULTS)/1_2_yosys.v $(TOP_1K_RESULTS)/1_2_yosys.sdc $(TOP_1K_RESULTS)/5_route.sdc $(TOP_1K_ECO_RESULTS)/
	cp $(TOP_1K_RESULTS)/6_final.odb $(TOP_1K_ECO_RESULTS)/6_0_eco_start.odb
	cp $(TOP_1K_RESULTS)/6_final.sdc $(TOP_1K_ECO_RESULTS)/6_0_eco_start.sdc
	$(TOP_1K_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(TOP_1K_ECO_RESULTS)/6_final.odb: $(TOP_1K_ECO_RESULTS)/6_1_fill.odb
	$(TOP_1K_ORFS_ECO) do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS with every cell once: the flow streams the top with the PE and both staging SRAMs left empty, and
# scripts/merge_gds.py adds the PE's, the ADC's and the SRAMs' layouts, as for lullaby_top. The two staging
# SRAMs draw leaf cells of the same name (RM_IHPSG13_2P_*) differently, so the merge keeps those apart too.
TOP_1K_GDS_SOURCES = $(PE_1K_GDS) build/adc/adc_4ch12.gds $(foreach sram,$(TOP_1K_SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
$(TOP_1K_ECO_RESULTS)/6_1_top.gds: $(TOP_1K_ECO_RESULTS)/6_final.odb build/adc/adc_4ch12.gds
	$(TOP_1K_ORFS_ECO) ADDITIONAL_GDS=$(CURDIR)/build/adc/adc_4ch12.gds \
	'GDS_ALLOW_EMPTY=lullaby_pe_1k|RM_IHPSG13_2P_.*|$(KIT_ALLOW_EMPTY)' GDS_MERGED_FILE=$@ \
	do-klayout_tech do-klayout do-gds-merged
$(TOP_1K_BUILD)/lullaby_top_1k.gds: $(TOP_1K_ECO_RESULTS)/6_1_top.gds $(TOP_1K_GDS_SOURCES) scripts/merge_gds.py
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --top-stream $< --out $@ --allow-empty '$(KIT_ALLOW_EMPTY)' \
	--keep-apart '$(KIT_MEMORY_CELLS)|RM_IHPSG13_2P_' $(TOP_1K_GDS_SOURCES)

# Hand-off layout under fixed names
$(TOP_1K_BUILD)/lullaby_top_1k.def: $(TOP_1K_ECO_RESULTS)/6_final.odb
	cp $(TOP_1K_ECO_RESULTS)/6_final.def $@
$(TOP_1K_BUILD)/lullaby_top_1k.final.v: $(TOP_1K_ECO_RESULTS)/6_final.odb flow/common/write_timing_netlist.tcl
	$(TIMING_NETLIST)
$(TOP_1K_BUILD)/lullaby_top_1k.pg.v: $(TOP_1K_ECO_RESULTS)/6_final.odb flow/common/write_supply_netlist.tcl
	ODB_FILE=$< NETLIST_FILE=$@ $(LAYPNR) -exit flow/common/write_supply_netlist.tcl > $@.log 2>&1

# Clock tree of the final layout on extracted wires, and the floorplan check on the routed DEF
$(TOP_1K_BUILD)/reports/clock_final.txt: $(TOP_1K_ECO_RESULTS)/6_final.odb flow/top_1k/clock_report.tcl
	@mkdir -p $(dir $@)
	for corner in slow fast; do \
	$(TOP_1K_ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/top_1k/clock_report.tcl RUN_LOG_NAME_STEM=clock_final_$$corner \
	CORNERS=$$corner REPORT_STAGE=6_final REPORT_FILE=$(CURDIR)/$@.$$corner || exit 1; done
	cat $@.slow $@.fast > $@
$(TOP_1K_BUILD)/reports/floorplan_routed.txt: $(TOP_1K_BUILD)/lullaby_top_1k.def scripts/check_floorplan.py $(lullaby_top_1k_CONFIG)
	@mkdir -p $(dir $@)
	PE_1K_VIEWS=$(PE_1K_VIEWS) $(PYTHON) scripts/check_floorplan.py --level lullaby_top_1k --def $< \
	--config $(lullaby_top_1k_CONFIG) --placed > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

# Layout and spare pictures for the documents, drawn from the hand-off DEF
doc/images/lullaby_top_1k.png: $(TOP_1K_BUILD)/lullaby_top_1k.def flow/common/picture.tcl
	@mkdir -p $(dir $@) $(TOP_1K_BUILD)/picture
	PICTURE_LEFS="$(lullaby_top_1k_LEF)" PICTURE_DEF=$< PICTURE_FILE=$(TOP_1K_BUILD)/picture/lullaby_top_1k.png \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl > $(TOP_1K_BUILD)/picture/picture.log 2>&1
	convert $(TOP_1K_BUILD)/picture/lullaby_top_1k.png -colors 32 png8:$@
doc/images/lullaby_top_1k_spares.png: $(TOP_1K_BUILD)/lullaby_top_1k.def scripts/spare_picture.py
	@mkdir -p build/pictures
	PE_1K_VIEWS=$(PE_1K_VIEWS) $(PYTHON) scripts/spare_picture.py --out build/pictures/lullaby_top_1k_spares.svg \
	--level lullaby_top_1k --def $< --config $(lullaby_top_1k_CONFIG)
	convert -font $(SPARE_PICTURE_FONT) build/pictures/lullaby_top_1k_spares.svg -colors 32 png8:$@

# Views from the top's sign-off parasitics, for the hand-off
TOP_1K_SIGNOFF_OUT ?= build/signoff/lullaby_top_1k
TOP_1K_SIGNOFF_VIEWS := $(TOP_1K_BUILD)/views_signoff
PE_1K_SIGNOFF_VIEWS ?= build/pe_1k/views_signoff
$(TOP_1K_SIGNOFF_VIEWS)/lullaby_top_1k.lef: $(TOP_1K_SIGNOFF_OUT)/report.json $(VIEWS_SCRIPTS)
	$(PYTHON) scripts/signoff_views.py --timer "$(LAYPNR) -exit" --mux-timer "$(VIEWS_TIMER)" --jobs $(VIEWS_THREADS) --level lullaby_top_1k \
	--odb $(TOP_1K_ECO_RESULTS)/6_final.odb --sdc $(TOP_1K_ECO_RESULTS)/6_final.sdc \
	--def $(TOP_1K_BUILD)/lullaby_top_1k.def --signoff $(TOP_1K_SIGNOFF_OUT) --pe-views $(PE_1K_VIEWS) \
	--out $(TOP_1K_SIGNOFF_VIEWS) --work build/views_work/lullaby_top_1k

# The whole top from its netlist to its sign-off run, against the PE views named by PE_1K_VIEWS
.PHONY: top_1k-eco top_1k-layout top_1k-clock-reports top_1k-check-routed top_1k-pictures top_1k-signoff top_1k-views-signoff
top_1k-eco: $(TOP_1K_ECO_RESULTS)/6_final.odb
top_1k-layout: $(TOP_1K_BUILD)/lullaby_top_1k.def $(TOP_1K_BUILD)/lullaby_top_1k.gds $(TOP_1K_BUILD)/lullaby_top_1k.final.v
top_1k-clock-reports: $(TOP_1K_BUILD)/reports/clock_cts.txt $(TOP_1K_BUILD)/reports/clock_final.txt
top_1k-check-routed: $(TOP_1K_BUILD)/reports/floorplan_routed.txt
top_1k-pictures: doc/images/lullaby_top_1k.png doc/images/lullaby_top_1k_spares.png
top_1k-views-signoff: $(TOP_1K_SIGNOFF_VIEWS)/lullaby_top_1k.lef
top_1k-signoff: tb-1k top_1k-layout top_1k-clock-reports top_1k-check-routed $(lullaby_top_1k_NETLIST)
	$(SIGNOFF) run signoff/lullaby_top_1k.toml -j 4 -D pe_views=$(PE_1K_VIEWS) -D pe_gds=$(PE_1K_GDS) \
	--out $(TOP_1K_SIGNOFF_OUT) $(SIGNOFF_ARGS)
