# Lullaby-SPA build. Tool commands and the rules that run them are in tools/tools.mk.

include tools/tools.mk

.PHONY: test unit model-test fp-test pe-smoke pe-test-mode pe-gating top-smoke top-protocol top-protocol-1k
.PHONY: adc-check adc-gds
.PHONY: gating-faults gating-probe views-faults
.PHONY: bench bench-pe bench-top mutants ci-flow test-base test-1k

# CI suite, the README's test command. The base's checks and the long-line derivative's run side by side,
# the derivative's at four threads.
test:
	$(MAKE) --no-print-directory test-base & base=$$!; \
	$(MAKE) --no-print-directory test-1k THREADS=4; long_lines=$$?; \
	wait $$base && exit $$long_lines

test-base: unit bench bench-eco2 bench-random gating-faults gating-equiv ci-flow

# The derivative's design and bench at both levels, its PE through global placement with the equivalence
# check and early sign-off, and its top placed with its early sign-off and floorplan check. Mutants and
# coverage of the derivative run in make signoff alone.
test-1k: top-protocol-1k bench-1k-ci pe_1k-ci
	$(MAKE) --no-print-directory top_1k-ci-flow

# Unit tests
unit: model-test fp-test pe-smoke pe-test-mode pe-gating top-smoke top-protocol adc-check views-faults

model-test:
	$(PYTHON) tests/model/run.py
	$(PYTHON) tests/fp/test_fp32.py

fp-test:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/fp/fp_tb.f SIM_TOP=fp_tb

pe-smoke:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/pe/smoke.f SIM_TOP=pe_smoke_tb

pe-test-mode:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/pe/test_mode.f SIM_TOP=pe_test_mode_tb

pe-gating:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/pe/gating.f SIM_TOP=pe_gating_tb

# Seeded cases of the views script's rules: the hold cut that the reset exceptions give, exceptions that no
# rule holds, and merges of a hold session that changed more than its ports' hold arcs
views-faults:
	$(PYTHON) scripts/signoff_views_faults.py

# Seeded faults that each gating assertion must catch, and the review's cases counted in the locked bench
gating-faults:
	$(PYTHON) scripts/gating_faults.py --simulate "$(SIMULATE)" --work build/gating_faults

gating-probe:
	$(PYTHON) scripts/gating_probe.py --simulate "$(SIMULATE)" --work build/gating_probe

# Seeded faults that the floorplan check must catch, each in an edited copy of a placed DEF: the compact
# outline's legalized DEF, and lullaby_top's spare faults on its global placement
FLOORPLAN_FAULTS_DEF ?= $(lullaby_top_2x2_BUILD)/lullaby_top_2x2.3_6_place_repair_timing.def
FLOORPLAN_FAULTS_TOP_DEF ?= $(lullaby_top_BUILD)/lullaby_top.3_3_place_gp.def

.PHONY: floorplan-check-faults
floorplan-check-faults: $(FLOORPLAN_FAULTS_DEF) $(FLOORPLAN_FAULTS_TOP_DEF)
	PE_VIEWS=$(PE_VIEWS) $(PYTHON) scripts/floorplan_faults.py --def $(FLOORPLAN_FAULTS_DEF) \
	--config $(lullaby_top_2x2_CONFIG) --work build/floorplan_faults --jobs $(THREADS)
	PE_VIEWS=$(PE_VIEWS) $(PYTHON) scripts/floorplan_faults.py --level lullaby_top --def $(FLOORPLAN_FAULTS_TOP_DEF) \
	--config $(lullaby_top_CONFIG) --global-placement --work build/floorplan_faults/top --jobs $(THREADS)

top-smoke:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/top_smoke/top_smoke.f SIM_TOP=top_smoke_tb

# Stream restarts, AXI reset and core reset at the top's ports, every test unless PROTOCOL_TEST names one
PROTOCOL_TEST ?=
PROTOCOL_TOP = top_protocol_tb$(if $(PROTOCOL_TEST), +test=$(PROTOCOL_TEST))

top-protocol:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/top_protocol/top_protocol.f SIM_TOP="$(PROTOCOL_TOP)"

top-protocol-1k:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/top_protocol/top_protocol_1k.f SIM_TOP="$(PROTOCOL_TOP)"

# ADC views
adc-gds: build/adc/adc_4ch12.gds

build/adc/adc_4ch12.gds: views/adc_4ch12/make_gds.py views/adc_4ch12/adc_4ch12.lef
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) views/adc_4ch12/make_gds.py --lef views/adc_4ch12/adc_4ch12.lef $@

adc-check: build/adc/adc_4ch12.gds
	$(KLAYOUT_PYTHON) tests/adc/check_views.py --gds $<

# Testbench, coverage and mutants under the sign-off command
bench: bench-top bench-pe

bench-top:
	$(SIGNOFF) run signoff/lullaby_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

bench-pe:
	$(SIGNOFF) run signoff/lullaby_pe.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# ECO 2's design and bench on the patched copy of the sources
.PHONY: bench-eco2
bench-eco2: eco2-tree
	$(SIGNOFF) run signoff/lullaby_top_eco2.toml --only design,bench -j $(THREADS) --out build/signoff/bench_eco2

# Layout checks of CI: the PE through global placement, its equivalence, the early sign-off of both levels,
# and both tops placed with their spares on the same PE views, each with its early sign-off, floorplan
# check and the compact outline's faults. The top's netlist holds the PE and the ADC as macros, which the
# equivalence tool cannot read from the RTL, so the top has no equivalence run in CI.
ci-flow: pe-ci top-early-synth
	$(MAKE) --no-print-directory top-early top-check top_2x2-ci floorplan-check-faults

# The top binds the PE to its timing view, so the PE is laid out to its views first.
.PHONY: top-early-synth
top-early-synth:
	$(MAKE) --no-print-directory pe-views
	$(MAKE) --no-print-directory $(lullaby_top_NETLIST)
	$(SIGNOFF) run signoff/lullaby_top.toml --early $(lullaby_top_NETLIST)

# Python with the layout module, for the GDS scripts
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# ---- Analog supply check ----
# AVDD and AVSS apart from VDD and VSS in the top's GDS, and joined from their die pins to the ADC. The
# GDS is no prerequisite, so that the check reads the layout that stands and rebuilds nothing.
SUPPLY_GDS ?= build/top/lullaby_top.gds
SUPPLY_THREADS ?= 4

.PHONY: supply-check verify-flat
supply-check:
	$(KLAYOUT_PYTHON) scripts/check_supplies.py --gds $(SUPPLY_GDS) --threads $(SUPPLY_THREADS)

# The project's own checks across both levels
verify-flat: flat-timing clock-report supply-check

# Cells as placed in both routed levels
.PHONY: cell-count
cell-count:
	$(PYTHON) scripts/count_cells.py --pe build/pe/lullaby_pe.def --top build/top/lullaby_top.def

# Clock gates against their registers in both routed levels: the registers and tree buffers below every
# gate, the buffers above them, and each gate's distance to its registers (run clock-gates-1). The DEFs
# are no prerequisites, so the report reads the layouts that stand.
CLOCK_GATES_PE_DEF ?= build/pe/lullaby_pe.def
CLOCK_GATES_TOP_DEF ?= build/top/lullaby_top.def
CLOCK_GATES_LIMIT ?= 100
CLOCK_GATES = $(PYTHON) scripts/clock_gates_report.py --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	--limit $(CLOCK_GATES_LIMIT) lullaby_pe=$(CLOCK_GATES_PE_DEF) lullaby_top=$(CLOCK_GATES_TOP_DEF)

.PHONY: clock-gates-report
clock-gates-report:
	@mkdir -p build/reports
	rm -f build/reports/clock_gates.rst build/reports/clock_gates_worst.rst
	$(CLOCK_GATES) > build/reports/clock_gates.rst.part
	$(CLOCK_GATES) --worst 10 > build/reports/clock_gates_worst.rst.part
	mv build/reports/clock_gates.rst.part build/reports/clock_gates.rst
	mv build/reports/clock_gates_worst.rst.part build/reports/clock_gates_worst.rst

# One run of the bench with the design's registers and memories started from random values.
# The seed is drawn afresh on every call and printed first, and RANDOM_SEED=N repeats a run. core_reset
# applies both resets at power-up and again in mid-traffic, and the core reset alone twice with requests in
# flight. In a trial of lost resets it caught as many as axi and datapath, the best of the other runs, and
# was the only run to catch those in the reset synchronizer and the bridge's core reset flag (run random-1).
RANDOM_RUN ?= +test=core_reset
RANDOM_SEED ?=

.PHONY: bench-random
bench-random:
	@$(PYTHON) scripts/bench_random.py --simulate "$(SIMULATE)" --design designs/lullaby_top.json \
	--run "$(RANDOM_RUN)" --work $(VERIFY_DIR)/random $(if $(RANDOM_SEED),--seed $(RANDOM_SEED))

# ---- Sign-off of every level ----
# Release 1.2 from a clean checkout: the PE's layout and sign-off, its views from its sign-off parasitics,
# the top laid out and signed off against those views, the power of both levels in the steady-state window
# and the idle span, then the project's own checks (four-state reset, scan flush, flat timing, clock
# report, analog supplies, cell count, clock gates), the top's views from its sign-off parasitics, the
# hand-off of the signed-off layouts, its read-back and the views check. The compact outline follows, on
# the same PE layout and views (signoff-2x2), then ECO 2 on both routed tops with its checks and hand-off
# (signoff-eco2), and the layout and spare pictures.
.PHONY: signoff signoff-2x2
signoff:
	$(MAKE) --no-print-directory pe-signoff
	$(MAKE) --no-print-directory pe-views-signoff
	$(MAKE) --no-print-directory top-signoff PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory power-windows power-tables
	$(MAKE) --no-print-directory reset-check scan-flush verify-flat cell-count clock-gates-report PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory top-views-signoff PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory handoff $(SIGNOFF_HANDOFF)
	$(MAKE) --no-print-directory handoff-check views-check PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory signoff-2x2
	$(MAKE) --no-print-directory signoff-eco2
	$(MAKE) --no-print-directory handoff-eco2 handoff-check-eco2 PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory top-picture top_2x2-picture spare-pictures PE_VIEWS=$(PE_SIGNOFF_VIEWS)

# The compact outline: its layout and sign-off, its power in the same spans as the base's, the project's
# checks on its layouts, its views from its sign-off parasitics, and its hand-off beside the other levels
# with the read-back and the views check
signoff-2x2:
	$(MAKE) --no-print-directory top_2x2-signoff PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory power-windows-2x2 power-tables-2x2
	$(MAKE) --no-print-directory reset-check-2x2 scan-flush-2x2 verify-flat-2x2 cell-count-2x2 clock-gates-report-2x2 \
	PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory top_2x2-views-signoff PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-2x2 PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory handoff-check-2x2 top_2x2-views-check PE_VIEWS=$(PE_SIGNOFF_VIEWS)

# ---- Power in the steady-state window and the idle span ----
# The same databases as the level's sign-off run, with sign-off's power check over a span of the bench's
# runs (runs power-1 and power-2). The placement and bench checks give the figures that the locked goals
# judge. The top's variants count each PE with its figure in the same span.
POWER_VARIANTS ?= window idle
POWER_TABLES := build/power

.PHONY: power-windows power-tables
power-windows:
	for variant in $(POWER_VARIANTS); do \
	$(SIGNOFF) run signoff/lullaby_pe_$$variant.toml --only power,placement,goals -j 4 \
	--out build/signoff/lullaby_pe_$$variant || exit 1; \
	$(SIGNOFF) run signoff/lullaby_top_$$variant.toml --only power,placement,bench,goals -j 4 \
	-D pe_views=$(PE_SIGNOFF_VIEWS) \
	-D pe_gds=$(PE_GDS) --out build/signoff/lullaby_top_$$variant || exit 1; \
	done

# Each run's per-instance power by class and unit, the top's with its four PEs of the same span
power-tables:
	@mkdir -p $(POWER_TABLES)
	for run in lullaby_pe $(addprefix lullaby_pe_,$(POWER_VARIANTS)); do \
	$(PYTHON) scripts/power_groups.py --title $$run build/signoff/$$run/power/instances.tsv \
	build/signoff/$$run/layout/final.v > $(POWER_TABLES)/$$run.rst || exit 1; done
	for span in "" $(addprefix _,$(POWER_VARIANTS)); do \
	$(PYTHON) scripts/power_groups.py --title lullaby_top$$span \
	--block lullaby_pe=build/signoff/lullaby_pe$$span/power/instances.tsv \
	build/signoff/lullaby_top$$span/power/instances.tsv build/signoff/lullaby_top$$span/layout/final.v \
	> $(POWER_TABLES)/lullaby_top$$span.rst || exit 1; done

# The compact outline in the same spans, with the same PE figures as the base's top. It sets no goal, and
# each table stands beside the base's run of the same span.
.PHONY: power-windows-2x2 power-tables-2x2
power-windows-2x2:
	for variant in $(POWER_VARIANTS); do \
	$(SIGNOFF) run signoff/lullaby_top_2x2_$$variant.toml --only power,placement,bench,goals -j 4 \
	-D pe_views=$(PE_SIGNOFF_VIEWS) -D pe_gds=$(PE_GDS) --out build/signoff/lullaby_top_2x2_$$variant || exit 1; \
	done

power-tables-2x2:
	@mkdir -p $(POWER_TABLES)
	for span in "" $(addprefix _,$(POWER_VARIANTS)); do \
	$(PYTHON) scripts/power_groups.py --title "lullaby_top_2x2$$span " \
	--block lullaby_pe=build/signoff/lullaby_pe$$span/power/instances.tsv \
	--beside lullaby_top$$span build/signoff/lullaby_top$$span/power/instances.tsv \
	build/signoff/lullaby_top$$span/layout/final.v build/signoff/lullaby_top_2x2$$span/power/instances.tsv \
	build/signoff/lullaby_top_2x2$$span/layout/final.v > $(POWER_TABLES)/lullaby_top_2x2$$span.rst || exit 1; done

# Share of cycles in which each SRAM is enabled in the steady-state window, on the RTL (run power-2)
.PHONY: sram-duty
sram-duty:
	@mkdir -p $(VERIFY_DIR)/sram_duty
	{ echo "-f tests/reset/rtl_models.f"; printf '%s\n' $(ADC_MODEL_FILES); \
	$(PYTHON) -c 'import json; design = json.load(open("designs/lullaby_top.json")); \
	print("\n".join(design["files"] + design["bench"]["files"]))'; echo tests/power/sram_probe.sv; } \
	> $(VERIFY_DIR)/sram_duty/bench.f
	$(SIMULATE) --timescale 1ns/1ps $(VERIFY_DIR)/sram_duty/bench.f lullaby_tb +test=workload +period_ns=8.5 \
	> $(VERIFY_DIR)/sram_duty/workload.log 2>&1
	@grep -q '^BENCH PASS' $(VERIFY_DIR)/sram_duty/workload.log || { echo "sram-duty: the workload run failed"; exit 1; }
	@grep '^SRAM' $(VERIFY_DIR)/sram_duty/workload.log

ADC_MODEL_FILES ?= views/adc_4ch12/adc_4ch12_stim.sv views/adc_4ch12/adc_4ch12.sv

# ---- Compact outline (lullaby_top_2x2): own checks and hand-off ----
# The analog supplies of its GDS, each AVDD and AVSS pin on the east edge and joined to the ADC on its own.
# Its layouts are no prerequisites, as for the base.
SUPPLY_2X2_GDS ?= build/top_2x2/lullaby_top_2x2.gds
TOP2X2_DEF ?= build/top_2x2/lullaby_top_2x2.def

.PHONY: supply-check-2x2 verify-flat-2x2 cell-count-2x2 clock-gates-report-2x2
supply-check-2x2:
	$(KLAYOUT_PYTHON) scripts/check_supplies.py --gds $(SUPPLY_2X2_GDS) --threads $(SUPPLY_THREADS) --pin-edge east

verify-flat-2x2: flat-timing-2x2 clock-report-2x2 supply-check-2x2

# Both tops' cells as placed, each held to the netlist that both were laid out from
cell-count-2x2:
	$(PYTHON) scripts/count_cells.py --pe build/pe/lullaby_pe.def --top build/top/lullaby_top.def \
	--beside lullaby_top_2x2=$(TOP2X2_DEF) --netlist $(lullaby_top_NETLIST)

# The derivative's clock gates beside the base top's, in build/reports/clock_gates_2x2.rst
CLOCK_GATES_2X2 = $(PYTHON) scripts/clock_gates_report.py --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	--limit $(CLOCK_GATES_LIMIT) lullaby_top=$(CLOCK_GATES_TOP_DEF) lullaby_top_2x2=$(TOP2X2_DEF)

clock-gates-report-2x2:
	@mkdir -p build/reports
	rm -f build/reports/clock_gates_2x2.rst build/reports/clock_gates_2x2_worst.rst
	$(CLOCK_GATES_2X2) > build/reports/clock_gates_2x2.rst.part
	$(CLOCK_GATES_2X2) --worst 10 > build/reports/clock_gates_2x2_worst.rst.part
	mv build/reports/clock_gates_2x2.rst.part build/reports/clock_gates_2x2.rst
	mv build/reports/clock_gates_2x2_worst.rst.part build/reports/clock_gates_2x2_worst.rst

# Hand-off of the compact outline in build/handoff/lullaby_top_2x2, beside the levels that make handoff
# writes there and in the same manifest, so it comes after make handoff. Its parasitics are its own sign-off
# run's, and its constraints take their clock arrivals in sta, as the release hand-off's do, at the registers
# that the sign-off run counted the budgets from. A session without a database counts the macros' clock pins
# into the mean arrival, which sign-off leaves out, and here that chose a register 5 ps later than sign-off's
# at the slow corner. The read-back table goes into its own folder.
HANDOFF_2X2 := $(HANDOFF_DIR)/lullaby_top_2x2
HANDOFF_2X2_SPEF := $(HANDOFF_WORK)/spef_2x2
HANDOFF_2X2_SDC_TIMER ?= sta -no_splash -exit

.PHONY: handoff-spef-2x2 handoff-sdc-2x2 handoff-2x2 handoff-check-2x2
handoff-spef-2x2:
	@mkdir -p $(HANDOFF_2X2_SPEF)
	for pair in $(SIGNOFF_CORNERS); do \
	cp $(TOP2X2_SIGNOFF_OUT)/parasitics/$${pair#*:}.spef $(HANDOFF_2X2_SPEF)/lullaby_top_2x2_$${pair%%:*}.spef || exit 1; \
	done

handoff-sdc-2x2: top_2x2-layout top_2x2-views-signoff handoff-spef-2x2
	$(PYTHON) scripts/handoff_sdc.py --timer "$(HANDOFF_2X2_SDC_TIMER)" --jobs $(HANDOFF_THREADS) \
	--work $(HANDOFF_WORK)/arrivals --spef-dir $(HANDOFF_2X2_SPEF) --level lullaby_top_2x2 \
	--netlist build/top_2x2/lullaby_top_2x2.final.v --views $(TOP2X2_SIGNOFF_VIEWS) --signoff $(TOP2X2_SIGNOFF_OUT) \
	--pe-views $(PE_VIEWS) --layout $(TOP2X2_DEF) --out $(HANDOFF_WORK)/sdc/lullaby_top_2x2 --signoff-references

handoff-2x2: top_2x2-layout top_2x2-views-signoff build/top_2x2/lullaby_top_2x2.pg.v handoff-sdc-2x2
	rm -rf $(HANDOFF_2X2)
	mkdir -p $(HANDOFF_2X2)
	cp build/top_2x2/lullaby_top_2x2.gds build/top_2x2/lullaby_top_2x2.def build/top_2x2/lullaby_top_2x2.pg.v $(HANDOFF_2X2)/
	cp build/top_2x2/lullaby_top_2x2.final.v $(HANDOFF_2X2)/lullaby_top_2x2.v
	cp $(TOP2X2_SIGNOFF_VIEWS)/lullaby_top_2x2.lef $(TOP2X2_SIGNOFF_VIEWS)/lullaby_top_2x2_*.lib \
	$(HANDOFF_2X2_SPEF)/lullaby_top_2x2_*.spef $(HANDOFF_WORK)/sdc/lullaby_top_2x2/*.sdc $(HANDOFF_2X2)/
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR)

# The GDS against the PE's, ADC's and kit's own in the hand-off folder, and every mode and corner timed from
# the hand-off files alone against the derivative's sign-off run
handoff-check-2x2:
	$(KLAYOUT_PYTHON) scripts/check_handoff_gds.py --handoff $(HANDOFF_DIR) --top lullaby_top_2x2/lullaby_top_2x2.gds \
	--kit $(KIT_DIR)/gds/sg13g2_stdcell.gds --kit $(SRAM_DIR)/gds/$(TOP_SRAM).gds
	$(PYTHON) scripts/handoff_readback.py --timer "$(HANDOFF_TIMER)" --jobs $(HANDOFF_THREADS) --handoff $(HANDOFF_DIR) \
	--levels lullaby_top_2x2 --signoff lullaby_top_2x2=$(TOP2X2_SIGNOFF_OUT) --layout lullaby_top_2x2=$(TOP2X2_DEF) \
	--work $(HANDOFF_WORK)/readback_2x2 --table $(HANDOFF_2X2)/readback.txt
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR)

# ---- Release 1.4: hand-off of the ECO levels ----
# Each ECO level goes to build/handoff/LEVEL_eco2 beside the levels of make handoff and handoff-2x2, in the
# same manifest, so it comes after them. Its files are named after the ECO level and hold the module
# lullaby_top. Views, parasitics and constraints are the ECO's own sign-off run's, and the constraints count
# each budget from that run's reference registers, as the compact outline's do.
ECO2_HANDOFF_TIMER ?= sta -no_splash -exit

# $(1) is the base level
define eco2_handoff_rules
$(1)_ECO2_HANDOFF := $$(HANDOFF_DIR)/$(1)_eco2

.PHONY: $(1)-eco2-handoff-spef $(1)-eco2-handoff-sdc $(1)-eco2-handoff $(1)-eco2-handoff-check
$(1)-eco2-handoff-spef:
	@mkdir -p $$(ECO2_HANDOFF_WORK)/spef
	for pair in $$(SIGNOFF_CORNERS); do \
	cp $$($(1)_ECO2_SIGNOFF_OUT)/parasitics/$$$${pair#*:}.spef $$(ECO2_HANDOFF_WORK)/spef/$(1)_eco2_$$$${pair%%:*}.spef \
	|| exit 1; done

$(1)-eco2-handoff-sdc: $(1)-eco2-layout $(1)-eco2-views-signoff $(1)-eco2-handoff-spef
	$$(PYTHON) scripts/handoff_sdc.py --timer "$$(ECO2_HANDOFF_TIMER)" --jobs $$(HANDOFF_THREADS) \
	--work $$(ECO2_HANDOFF_WORK)/arrivals --spef-dir $$(ECO2_HANDOFF_WORK)/spef --level $(1)_eco2 \
	--netlist $$($(1)_ECO2_OUT)/$(1).final.v --views $$($(1)_ECO2_VIEWS) --signoff $$($(1)_ECO2_SIGNOFF_OUT) \
	--pe-views $$(PE_VIEWS) --layout $$($(1)_ECO2_OUT)/$(1).def --out $$(ECO2_HANDOFF_WORK)/sdc/$(1)_eco2 \
	--signoff-references

$(1)-eco2-handoff: $(1)-eco2-layout $(1)-eco2-views-signoff $$($(1)_ECO2_SUPPLY_NETLIST) $(1)-eco2-handoff-sdc
	rm -rf $$($(1)_ECO2_HANDOFF)
	mkdir -p $$($(1)_ECO2_HANDOFF)
	cp $$($(1)_ECO2_OUT)/$(1).gds $$($(1)_ECO2_HANDOFF)/$(1)_eco2.gds
	cp $$($(1)_ECO2_OUT)/$(1).def $$($(1)_ECO2_HANDOFF)/$(1)_eco2.def
	cp $$($(1)_ECO2_OUT)/$(1).final.v $$($(1)_ECO2_HANDOFF)/$(1)_eco2.v
	cp $$($(1)_ECO2_SUPPLY_NETLIST) $$($(1)_ECO2_VIEWS)/$(1)_eco2.lef $$($(1)_ECO2_VIEWS)/$(1)_eco2_*.lib \
	$$(ECO2_HANDOFF_WORK)/spef/$(1)_eco2_*.spef $$(ECO2_HANDOFF_WORK)/sdc/$(1)_eco2/*.sdc $$($(1)_ECO2_HANDOFF)/

# The GDS against the PE's, ADC's and kit's own in the hand-off folder, every mode and corner timed from the
# hand-off files alone against the ECO's sign-off run, and every port arc of its views against its netlist
$(1)-eco2-handoff-check:
	$$(KLAYOUT_PYTHON) scripts/check_handoff_gds.py --handoff $$(HANDOFF_DIR) --top $(1)_eco2/$(1)_eco2.gds \
	--kit $$(KIT_DIR)/gds/sg13g2_stdcell.gds --kit $$(SRAM_DIR)/gds/$$(TOP_SRAM).gds
	$$(PYTHON) scripts/handoff_readback.py --timer "$$(HANDOFF_TIMER)" --jobs $$(HANDOFF_THREADS) \
	--handoff $$(HANDOFF_DIR) --levels $(1)_eco2 --signoff $(1)_eco2=$$($(1)_ECO2_SIGNOFF_OUT) \
	--layout $(1)_eco2=$$($(1)_ECO2_OUT)/$(1).def --work $$(ECO2_HANDOFF_WORK)/readback \
	--table $$($(1)_ECO2_HANDOFF)/readback.txt
	$$(PYTHON) scripts/check_views.py --timer "$$(VIEWS_TIMER)" --jobs $$(VIEWS_THREADS) --level $(1)_eco2 \
	--views $$($(1)_ECO2_VIEWS) --signoff $$($(1)_ECO2_SIGNOFF_OUT) --pe-views $$(PE_VIEWS) \
	--sdc $$($(1)_ECO2_RESULTS)/6_final.sdc --work $$(ECO2_HANDOFF_WORK)/views_check/$(1)_eco2
endef

$(eval $(call eco2_handoff_rules,lullaby_top))
$(eval $(call eco2_handoff_rules,lullaby_top_2x2))

.PHONY: handoff-eco2 handoff-check-eco2
handoff-eco2: lullaby_top-eco2-handoff lullaby_top_2x2-eco2-handoff
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR)

# The read-back tables join the folder, so the manifest is written again
handoff-check-eco2: lullaby_top-eco2-handoff-check lullaby_top_2x2-eco2-handoff-check
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR)

# ---- Antennas of the merged top GDS under a stricter reading of the kit's deck ----
# Not part of make signoff (about nine minutes). The self-test runs the deck on a flagged and a clean
# layout first.
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict
antenna-strict:
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py --self-test --gds $(SUPPLY_GDS) --top lullaby_top \
	--work build/antenna --threads $(ANTENNA_THREADS)

# ---- Clock gates of release 1.2 read as load enables, against release 1.1 ----
# Each level of release 1.1 is the reference, and every register of release 1.2 behind a clock gate becomes a
# register on the gate's input clock that loads on the gate's enable (scan_en at 0, and test_mode at 0 at the
# top). Every next state, reset, SRAM and PE pin and output is then proved equal with the state of registers of
# the same name shared, and the registers that differ must be the level's list in tests/cases. GATING_SEQUENTIAL=1
# adds a proof of the outputs alone over the whole level, and the target then fails unless that proof
# passes too.
GATING_REFERENCE ?= 640b672
GATING_SEQUENTIAL ?=

.PHONY: gating-equiv
gating-equiv:
	$(PYTHON) scripts/gating_equiv.py --level lullaby_pe --level lullaby_top --reference $(GATING_REFERENCE) \
	--names tests/cases/gating_equiv_names.txt --expected 'tests/cases/gating_equiv_{level}.txt' \
	--work build/gating_equiv --jobs 2 $(if $(GATING_SEQUENTIAL),--sequential)

# ---- Release 1.4: ECO 2 sources ----
# The frozen sources with the patches of eco/eco2 applied, in build/eco2/src. rtl/, tb/, model/ and doc/
# stay as they are, so that the base layouts rebuild from them.
ECO2_PATCHES := eco/eco2/eco2.series $(shell sed -e 's/\#.*//' -e '/^ *$$/d' -e 's|^|eco/eco2/|' eco/eco2/eco2.series)

.PHONY: eco2-tree
eco2-tree: $(ECO2_SRC)/designs/lullaby_top.json
$(ECO2_SRC)/designs/lullaby_top.json: $(ECO2_PATCHES) scripts/eco_tree.py $(wildcard rtl/*/*.sv rtl/*/*.svh tb/*.sv tb/models/*.sv designs/*.json model/lullaby/*.py doc/*.rst)
	$(PYTHON) scripts/eco_tree.py --series eco/eco2/eco2.series --out $(ECO2_SRC)

# ---- Release 1.4: ECO 2 on both outlines, and its checks ----
# Each ECO level is signed off on its own run, then held to the project's checks as its base is: the
# four-state reset on the patched netlist, the scan flush through the ECO's chains, flat timing and the
# clock report on the ECO's layout and sign-off run, the supply trace of its GDS, the cell count beside the
# bases, and the mask layers that differ from its base.
ECO2_LEVELS := lullaby_top lullaby_top_2x2
ECO2_VERIFY := build/verify_eco2

.PHONY: signoff-eco2 eco2-checks reset-check-eco2 scan-flush-eco2 verify-flat-eco2 cell-count-eco2 mask-layers
signoff-eco2:
	$(MAKE) --no-print-directory $(foreach level,$(ECO2_LEVELS),$(level)-eco2-signoff) PE_VIEWS=$(PE_SIGNOFF_VIEWS)
	$(MAKE) --no-print-directory eco2-checks PE_VIEWS=$(PE_SIGNOFF_VIEWS)

eco2-checks: reset-check-eco2 scan-flush-eco2 verify-flat-eco2 cell-count-eco2 mask-layers mask-layers-faults

# The ECO's final netlist is proved equal to the patched synthesis by sign-off, so the reset check
# simulates that synthesis
reset-check-eco2: $(lullaby_pe_NETLIST) $(ECO2_NETLIST)
	$(PYTHON) scripts/reset_xcheck.py --simulate "$(SIMULATE)" --work $(ECO2_VERIFY)/reset --levels top \
	--sources netlist --pe-netlist $(lullaby_pe_NETLIST) --top-netlist $(ECO2_NETLIST)

scan-flush-eco2: $(VERIFY_DIR)/scan/lullaby_pe.v $(foreach level,$(ECO2_LEVELS),$(VERIFY_DIR)/scan/$(level)_eco2.v)
	for level in $(ECO2_LEVELS); do \
	$(PYTHON) scripts/scan_flush.py --simulate "$(SIMULATE)" --work $(ECO2_VERIFY)/scan_$$level --levels top,flat \
	--pe $(VERIFY_DIR)/scan/lullaby_pe.v --top $(VERIFY_DIR)/scan/$${level}_eco2.v || exit 1; done

verify-flat-eco2:
	$(MAKE) --no-print-directory flat-timing clock-report supply-check VERIFY_FLAT=$(ECO2_VERIFY)/flat_lullaby_top \
	FLAT_TOP_DEF=$(lullaby_top_ECO2_OUT)/lullaby_top.def TOP_SIGNOFF_OUT=build/signoff/lullaby_top_eco2 \
	SUPPLY_GDS=$(lullaby_top_ECO2_OUT)/lullaby_top.gds
	$(MAKE) --no-print-directory verify-flat-2x2 VERIFY_FLAT_2X2=$(ECO2_VERIFY)/flat_lullaby_top_2x2 \
	FLAT_TOP2X2_DEF=$(lullaby_top_2x2_ECO2_OUT)/lullaby_top_2x2.def TOP2X2_SIGNOFF_OUT=build/signoff/lullaby_top_2x2_eco2 \
	SUPPLY_2X2_GDS=$(lullaby_top_2x2_ECO2_OUT)/lullaby_top_2x2.gds

cell-count-eco2:
	$(PYTHON) scripts/count_cells.py --pe build/pe/lullaby_pe.def --top build/top/lullaby_top.def \
	--beside lullaby_top_2x2=$(TOP2X2_DEF) --beside lullaby_top_eco2=$(lullaby_top_ECO2_OUT)/lullaby_top.def \
	--beside lullaby_top_2x2_eco2=$(lullaby_top_2x2_ECO2_OUT)/lullaby_top_2x2.def --netlist $(lullaby_top_NETLIST)

# The comparison's two seeded cases on the PE's GDS: a Metal2 shape passes, a moved cell fails
.PHONY: mask-layers-faults
mask-layers-faults: build/pe/lullaby_pe.gds
	$(KLAYOUT_PYTHON) scripts/mask_layers_faults.py --gds $< --work build/mask_layers_faults --threads $(SUPPLY_THREADS)

# Mask layers that differ between each base GDS and its ECO's; a base layer fails
mask-layers:
	$(KLAYOUT_PYTHON) scripts/mask_layers.py --base build/top/lullaby_top.gds \
	--eco $(lullaby_top_ECO2_OUT)/lullaby_top.gds --threads $(SUPPLY_THREADS) --report $(ECO2_VERIFY)/masks_lullaby_top.txt
	$(KLAYOUT_PYTHON) scripts/mask_layers.py --base build/top_2x2/lullaby_top_2x2.gds \
	--eco $(lullaby_top_2x2_ECO2_OUT)/lullaby_top_2x2.gds --threads $(SUPPLY_THREADS) \
	--report $(ECO2_VERIFY)/masks_lullaby_top_2x2.txt

# Spare clusters of both routed tops, drawn from their DEFs for the documents
SPARE_PICTURE_FONT ?= /usr/share/fonts/truetype/dejavu/DejaVuSans.ttf
SPARE_PICTURE = PE_VIEWS=$(PE_VIEWS) $(PYTHON) scripts/spare_picture.py --out build/pictures/$(1)_spares.svg \
	--level $(1) --def build/$(2)/$(1).def --config flow/$(2)/config.mk && \
	convert -font $(SPARE_PICTURE_FONT) build/pictures/$(1)_spares.svg -colors 32 png8:doc/images/$(1)_spares.png

.PHONY: spare-pictures
spare-pictures: doc/images/lullaby_top_spares.png doc/images/lullaby_top_2x2_spares.png
doc/images/lullaby_top_spares.png: build/top/lullaby_top.def scripts/spare_picture.py
	@mkdir -p build/pictures
	$(call SPARE_PICTURE,lullaby_top,top)
doc/images/lullaby_top_2x2_spares.png: build/top_2x2/lullaby_top_2x2.def scripts/spare_picture.py
	@mkdir -p build/pictures
	$(call SPARE_PICTURE,lullaby_top_2x2,top_2x2)

# ---- Release 1.5: testbench of the long-line derivative ----
# The locked bench with the derivative's top, map, line lengths and cases (tests/cases_1k), patched into
# build/long_lines/tb so that tb/ stays as the lock has it, and the PE's test-mode reset bench on
# lullaby_pe_1k in build/long_lines/pe. A patch must apply without offset or fuzz, so a bench that moved
# under it stops here instead of giving a half-patched copy.
LONG_LINES_PATCH := tests/long_lines/lullaby_tb_1k.patch
LONG_LINES_PE_PATCH := tests/long_lines/pe_test_mode_1k.patch
LONG_LINES_BASE ?= tb
LONG_LINES_TB ?= build/long_lines/tb
LONG_LINES_PE := build/long_lines/pe

# $(1) the folder to copy, $(2) its path in the patch, $(3) the patch, $(4) the patched copy
define long_lines_copy
	rm -rf $(4) $(4).part
	mkdir -p $(dir $(4).part/$(2))
	cp -r $(1) $(4).part/$(2)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(4).part -i $(abspath $(3)) \
	> $(4).part/patch.log || { cat $(4).part/patch.log; exit 1; }
	@! grep -i 'offset\|fuzz' $(4).part/patch.log || { echo "tb-1k: $(3) is out of step with $(1)"; exit 1; }
	mv $(4).part/$(2) $(4)
	rm -rf $(4).part
endef

.PHONY: tb-1k bench-1k bench-1k-top bench-1k-pe bench-1k-ci
tb-1k: $(LONG_LINES_TB)/lullaby_tb.sv $(LONG_LINES_PE)/pe_test_mode_tb.sv

$(LONG_LINES_TB)/lullaby_tb.sv: $(LONG_LINES_PATCH) $(wildcard $(LONG_LINES_BASE)/*.sv $(LONG_LINES_BASE)/models/*.sv)
	$(call long_lines_copy,$(LONG_LINES_BASE),tb,$(LONG_LINES_PATCH),$(LONG_LINES_TB))

$(LONG_LINES_PE)/pe_test_mode_tb.sv: $(LONG_LINES_PE_PATCH) $(wildcard tests/pe/*.sv)
	$(call long_lines_copy,tests/pe,tests/pe,$(LONG_LINES_PE_PATCH),$(LONG_LINES_PE))

# Design, bench, coverage and mutants of both derivative levels, each in its own folder so that the
# levels' sign-off runs stay as they are. CI takes design and bench alone.
bench-1k: bench-1k-top bench-1k-pe

bench-1k-top: tb-1k
	$(SIGNOFF) run signoff/lullaby_top_1k.toml --only design,bench,coverage,mutants -j $(THREADS) \
	--out build/signoff/bench_lullaby_top_1k

bench-1k-pe: tb-1k
	$(SIGNOFF) run signoff/lullaby_pe_1k.toml --only design,bench,coverage,mutants -j $(THREADS) \
	--out build/signoff/bench_lullaby_pe_1k

bench-1k-ci: tb-1k
	$(SIGNOFF) run signoff/lullaby_top_1k.toml --only design,bench -j $(THREADS) --out build/signoff/bench_lullaby_top_1k
	$(SIGNOFF) run signoff/lullaby_pe_1k.toml --only design,bench -j $(THREADS) --out build/signoff/bench_lullaby_pe_1k

# ---- Release 1.5: project checks of the long-line top (lullaby_top_1k) ----
# The base top's checks on the derivative's own netlists, layouts and sign-off run, through the scripts'
# module and level names: the four-state reset check of both derivative netlists, the scan flush of both
# levels and the flat top, the clock report and flat timing across both levels, the analog supplies of the
# GDS, the cell count, the clock gates and power in the three spans. Layouts are no prerequisites, as for
# the base, so each check reads what stands. PE_1K_FLAT_VIEWS names the PE views that the top was signed
# off with.
VERIFY_1K := build/verify_1k
PE_1K_DEF ?= build/pe_1k/lullaby_pe_1k.def
TOP_1K_DEF ?= build/top_1k/lullaby_top_1k.def
PE_1K_FLAT_VIEWS ?= $(PE_1K_VIEWS)
PE_1K_SIGNOFF_OUT ?= build/signoff/lullaby_pe_1k
LONG_LINE_NAMES := --top-module lullaby_top_1k --pe-module lullaby_pe_1k \
	$(foreach sram,RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist,--model $(SRAM_DIR)/verilog/$(sram).v)

.PHONY: reset-check-1k scan-flush-1k clock-report-1k flat-inputs-1k flat-timing-1k supply-check-1k
.PHONY: verify-flat-1k cell-count-1k clock-gates-report-1k power-windows-1k power-tables-1k checks-1k

# The top netlist simulated must be the one that the layout was laid out from
reset-check-1k: $(lullaby_pe_1k_NETLIST) $(lullaby_top_1k_NETLIST)
	$(PYTHON) scripts/reset_xcheck.py --simulate "$(SIMULATE)" --work $(VERIFY_1K)/reset --levels pe,top \
	--sources netlist $(LONG_LINE_NAMES) --pe-netlist $(lullaby_pe_1k_NETLIST) \
	--top-netlist $(lullaby_top_1k_NETLIST) --laid-out $(lullaby_top_1k_RESULTS)/1_2_yosys.v

$(VERIFY_1K)/scan/lullaby_pe_1k.v: $(lullaby_pe_1k_RESULTS)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$(CURDIR)/$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl > $@.log 2>&1
$(VERIFY_1K)/scan/lullaby_top_1k.v: $(lullaby_top_1k_RESULTS)/$(SCAN_STAGE).odb tests/scan/write_netlist.tcl
	@mkdir -p $(dir $@)
	ODB_FILE=$< NETLIST_FILE=$(CURDIR)/$@ $(LAYPNR) -exit tests/scan/write_netlist.tcl > $@.log 2>&1

scan-flush-1k: $(VERIFY_1K)/scan/lullaby_pe_1k.v $(VERIFY_1K)/scan/lullaby_top_1k.v
	$(PYTHON) scripts/scan_flush.py --simulate "$(SIMULATE)" --work $(VERIFY_1K)/scan --levels pe,top,flat \
	$(LONG_LINE_NAMES) --pe $(VERIFY_1K)/scan/lullaby_pe_1k.v --top $(VERIFY_1K)/scan/lullaby_top_1k.v

# Clock figures and flat timing of both levels, each level's netlist and parasitics taken from its own
# sign-off run where that run read the very DEF
FLAT_LEVELS_1K = $(PYTHON) scripts/clock_report.py --timer "$(LAYPNR) -exit" --jobs $(FLAT_THREADS) \
	--pe-level lullaby_pe_1k --top-level lullaby_top_1k --pe-def $(PE_1K_DEF) --top-def $(TOP_1K_DEF) \
	--pe-views $(PE_1K_FLAT_VIEWS) --signoff lullaby_pe_1k=$(PE_1K_SIGNOFF_OUT) \
	--signoff lullaby_top_1k=$(TOP_1K_SIGNOFF_OUT) --work $(VERIFY_1K)/levels

clock-report-1k:
	$(FLAT_LEVELS_1K)

flat-inputs-1k:
	$(FLAT_LEVELS_1K) --inputs-only --corners slow typ fast

flat-timing-1k: flat-inputs-1k
	$(PYTHON) scripts/flat_timing.py --timer "$(FLAT_TIMER)" --jobs $(FLAT_THREADS) --corners slow typ fast \
	--script flow/top_1k/flat_timing.tcl --levels $(VERIFY_1K)/levels --work $(VERIFY_1K)/flat

supply-check-1k:
	$(KLAYOUT_PYTHON) scripts/check_supplies.py --gds build/top_1k/lullaby_top_1k.gds --top lullaby_top_1k \
	--threads $(SUPPLY_THREADS)

verify-flat-1k: flat-timing-1k clock-report-1k supply-check-1k

cell-count-1k:
	$(PYTHON) scripts/count_cells.py --pe $(PE_1K_DEF) --top $(TOP_1K_DEF) --pe-label lullaby_pe_1k \
	--top-label lullaby_top_1k --netlist $(lullaby_top_1k_NETLIST)

clock-gates-report-1k:
	@mkdir -p build/reports
	rm -f build/reports/clock_gates_1k.rst
	$(PYTHON) scripts/clock_gates_report.py --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef --limit $(CLOCK_GATES_LIMIT) \
	lullaby_pe_1k=$(PE_1K_DEF) lullaby_top_1k=$(TOP_1K_DEF) > build/reports/clock_gates_1k.rst.part
	mv build/reports/clock_gates_1k.rst.part build/reports/clock_gates_1k.rst

# Power of both derivative levels in the steady-state window and the idle span, beside the whole run of their
# own sign-off runs. The top counts each PE with the PE's figure of the same span.
power-windows-1k:
	for variant in $(POWER_VARIANTS); do \
	$(SIGNOFF) run signoff/lullaby_pe_1k_$$variant.toml --only power,placement,goals -j 4 \
	--out build/signoff/lullaby_pe_1k_$$variant || exit 1; \
	$(SIGNOFF) run signoff/lullaby_top_1k_$$variant.toml --only power,placement,bench,goals -j 4 \
	-D pe_views=$(PE_1K_FLAT_VIEWS) -D pe_gds=$(PE_1K_GDS) --out build/signoff/lullaby_top_1k_$$variant || exit 1; \
	done

power-tables-1k:
	@mkdir -p $(POWER_TABLES)
	for span in "" $(addprefix _,$(POWER_VARIANTS)); do \
	$(PYTHON) scripts/power_groups.py --title "lullaby_pe_1k$$span " \
	build/signoff/lullaby_pe_1k$$span/power/instances.tsv build/signoff/lullaby_pe_1k$$span/layout/final.v \
	> $(POWER_TABLES)/lullaby_pe_1k$$span.rst || exit 1; \
	$(PYTHON) scripts/power_groups.py --title "lullaby_top_1k$$span " \
	--block lullaby_pe_1k=build/signoff/lullaby_pe_1k$$span/power/instances.tsv \
	build/signoff/lullaby_top_1k$$span/power/instances.tsv build/signoff/lullaby_top_1k$$span/layout/final.v \
	> $(POWER_TABLES)/lullaby_top_1k$$span.rst || exit 1; done

checks-1k: reset-check-1k scan-flush-1k verify-flat-1k cell-count-1k clock-gates-report-1k power-windows-1k \
	power-tables-1k

# CI: the top placed on the PE's early views, with sign-off's early run and the floorplan check. As at
# lullaby_top, the equivalence tool cannot read the PE and the ADC from the RTL, so the top has no equivalence
# run here. The early views stand in the folder of the routed PE's views, so the top takes them as they are
# (-o) and never starts the PE's routing.
.PHONY: top_1k-ci-flow
top_1k-ci-flow:
	$(MAKE) --no-print-directory pe_1k-views-early
	$(MAKE) --no-print-directory top_1k-early top_1k-check -o $(PE1K_VIEWS_DIR)/lullaby_pe_1k.lef
