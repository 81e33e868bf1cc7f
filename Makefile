# Lullaby-SPA build. Tool commands and the rules that run them are in tools/tools.mk.

# ---- Release 1.1 sources ----
# The frozen RTL and bench stay as released; release 1.1 changes them only by the patches that
# eco/eco1.series lists, applied to a copy under build/eco1/src.
ECO1_SRC := build/eco1/src
ECO1_PATCHES := eco/eco1.series $(shell sed -e 's/\#.*//' eco/eco1.series | sed -e '/^ *$$/d' -e 's|^|eco/|')
ECO1_INPUTS := $(shell find rtl tb designs -type f) $(ECO1_PATCHES) scripts/eco_tree.py

.PHONY: eco1-tree
eco1-tree: $(ECO1_SRC)/designs/lullaby_top.json
$(ECO1_SRC)/designs/lullaby_top.json: $(ECO1_INPUTS)
	$(PYTHON) scripts/eco_tree.py --series eco/eco1.series --out $(ECO1_SRC)

include tools/tools.mk

.PHONY: test unit model-test fp-test pe-smoke pe-test-mode top-smoke adc-check adc-gds
.PHONY: bench bench-pe bench-top bench-eco1 mutants ci-flow

# CI suite, the README's test command
test: unit bench bench-random ci-flow

# Unit tests
unit: model-test fp-test pe-smoke pe-test-mode top-smoke adc-check

model-test:
	$(PYTHON) tests/model/run.py
	$(PYTHON) tests/fp/test_fp32.py

fp-test:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/fp/fp_tb.f SIM_TOP=fp_tb

pe-smoke:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/pe/smoke.f SIM_TOP=pe_smoke_tb

pe-test-mode:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/pe/test_mode.f SIM_TOP=pe_test_mode_tb

top-smoke:
	$(MAKE) --no-print-directory sim SIM_FILES=tests/top_smoke/top_smoke.f SIM_TOP=top_smoke_tb

# ADC views
adc-gds: build/adc/adc_4ch12.gds

build/adc/adc_4ch12.gds: views/adc_4ch12/make_gds.py views/adc_4ch12/adc_4ch12.lef
	@mkdir -p $(dir $@)
	$(KLAYOUT_PYTHON) views/adc_4ch12/make_gds.py --lef views/adc_4ch12/adc_4ch12.lef $@

adc-check: build/adc/adc_4ch12.gds
	$(KLAYOUT_PYTHON) tests/adc/check_views.py --gds $<

# Testbench, coverage and mutants under the sign-off command
bench: bench-top bench-pe bench-eco1

bench-top:
	$(SIGNOFF) run signoff/lullaby_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

bench-pe:
	$(SIGNOFF) run signoff/lullaby_pe.toml --only lock,design,bench,coverage,mutants -j $(THREADS)

# Release 1.1: the patched sources under the ECO's configuration
.PHONY: bench-eco1
bench-eco1: eco1-tree
	$(SIGNOFF) run signoff/lullaby_top_eco1.toml --only lock,design,bench -j $(THREADS) --out build/signoff/bench_eco1

# Layout checks of CI: the PE through global placement, its equivalence, and the early sign-off of both levels
ci-flow: pe-ci top-early-synth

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

# ---- Release 1.1 checks on the ECO layout ----
# The same own checks as release 1.0's, on the patched RTL, the resynthesised top and the ECO layout. The
# reset check swaps each patched RTL file for its copy.
ECO1_RTL_CHANGED = $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(filter %.patch,$(ECO1_PATCHES)) | sort -u)

.PHONY: reset-check-eco1 scan-flush-eco1 verify-flat-eco1 cell-count-eco1
reset-check-eco1: $(lullaby_pe_NETLIST) $(ECO1_NETLIST)
	$(PYTHON) scripts/reset_xcheck.py --simulate "$(SIMULATE)" --work $(VERIFY_DIR)/reset_eco1 \
	--pe-netlist $(lullaby_pe_NETLIST) --top-netlist $(ECO1_NETLIST) \
	$(foreach file,$(ECO1_RTL_CHANGED),--replace $(file)=$(ECO1_SRC)/$(file))

scan-flush-eco1: $(VERIFY_DIR)/scan/lullaby_pe.v $(VERIFY_DIR)/scan/lullaby_top_eco1.v
	$(PYTHON) scripts/scan_flush.py --simulate "$(SIMULATE)" --work $(VERIFY_DIR)/scan_eco1 \
	--pe $(VERIFY_DIR)/scan/lullaby_pe.v --top $(VERIFY_DIR)/scan/lullaby_top_eco1.v

ECO1_VERIFY = FLAT_TOP_DEF=$(ECO1_BUILD)/lullaby_top.def TOP_SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
	FLAT_PE_VIEWS=$(ECO1_PE_VIEWS) SUPPLY_GDS=$(ECO1_BUILD)/lullaby_top.gds VERIFY_FLAT=build/verify_flat_eco1
verify-flat-eco1:
	$(MAKE) --no-print-directory verify-flat $(ECO1_VERIFY)

cell-count-eco1:
	$(PYTHON) scripts/count_cells.py --pe build/pe/lullaby_pe.def --top $(ECO1_BUILD)/lullaby_top.def

# Setup and hold into and out of the held ADC_EN copy at both corners, from the hand-off files
.PHONY: eco1-paths
eco1-paths:
	$(PYTHON) scripts/eco1_paths.py --timer "$(HANDOFF_TIMER)" --handoff $(HANDOFF_DIR) --work $(ECO1_BUILD)/reports/paths

# ---- ADC enable bench on the release 1.0 RTL ----
# The release 1.0 RTL with only the assertion that the adc_clk register's source never changes on an
# adc_clk edge, and the release 1.1 bench. Its adc_enable run has to fail there, on that assertion and on
# the first enabled sample, so the target passes only when both are in the log of a finished run.
CHECK_V1_0_SERIES ?= eco/check_v1_0.series
CHECK_V1_0_TREE := build/eco1/check_v1_0
CHECK_V1_0_LOG := $(CHECK_V1_0_TREE)/adc_enable.log
ADC_MODEL_FILES := views/adc_4ch12/adc_4ch12_stim.sv views/adc_4ch12/adc_4ch12.sv
bench_files = $(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	print("\n".join(design["files"] + design["bench"]["files"]))' $(1)

.PHONY: adc-enable-v1-0
adc-enable-v1-0:
	$(PYTHON) scripts/eco_tree.py --series $(CHECK_V1_0_SERIES) --out $(CHECK_V1_0_TREE)
	{ echo "-f tests/reset/rtl_models.f"; printf '%s\n' $(ADC_MODEL_FILES); \
	$(call bench_files,$(CHECK_V1_0_TREE)/designs/lullaby_top.json); } > $(CHECK_V1_0_TREE)/bench.f
	$(SIMULATE) --timescale 1ns/1ps $(CHECK_V1_0_TREE)/bench.f lullaby_tb +test=adc_enable +period_ns=8.5 \
	> $(CHECK_V1_0_LOG) 2>&1 || true
	@grep -E 'enable_stable_at_adc_edge|first enabled sample after|^BENCH' $(CHECK_V1_0_LOG) || true
	@status=0; \
	grep -q '^BENCH FAIL' $(CHECK_V1_0_LOG) || { echo "adc-enable-v1-0: the run did not end in BENCH FAIL"; status=1; }; \
	grep -q 'enable_stable_at_adc_edge' $(CHECK_V1_0_LOG) || { echo "adc-enable-v1-0: the enable assertion did not fail"; status=1; }; \
	grep -q 'first enabled sample after' $(CHECK_V1_0_LOG) || { echo "adc-enable-v1-0: no first enabled sample error"; status=1; }; \
	if [ $$status = 0 ]; then echo "adc-enable-v1-0: the release 1.0 RTL fails the adc_enable run as it should"; fi; \
	exit $$status

# One run of the release 1.1 bench with the design's registers and memories started from random values.
# The seed is drawn afresh on every call and printed first, and RANDOM_SEED=N repeats a run. core_reset
# applies both resets at power-up and again in mid-traffic, and the core reset alone twice with requests in
# flight. In a trial of lost resets it caught as many as axi and datapath, the best of the other runs, and
# was the only run to catch those in the reset synchronizer and the bridge's core reset flag (run random-1).
RANDOM_RUN ?= +test=core_reset
RANDOM_SEED ?=

.PHONY: bench-random
bench-random: eco1-tree
	@$(PYTHON) scripts/bench_random.py --simulate "$(SIMULATE)" --design $(ECO1_SRC)/designs/lullaby_top.json \
	--run "$(RANDOM_RUN)" --work $(VERIFY_DIR)/random $(if $(RANDOM_SEED),--seed $(RANDOM_SEED))

# ---- Sign-off of every level ----
# Release 1.1 from a clean checkout: both release 1.0 databases, the PE's views from its sign-off
# parasitics, the ECO on the top and the sign-off command on the PE and on the ECO configuration, then the
# project's own checks (four-state reset, scan flush, flat timing, clock report, analog supplies, the
# ADC enable run on release 1.0), the hand-off of the signed-off layouts and its read-back.
.PHONY: signoff signoff-1.0
signoff:
	$(MAKE) --no-print-directory pe-signoff
	$(MAKE) --no-print-directory pe-views-signoff
	$(MAKE) --no-print-directory top-layout
	$(MAKE) --no-print-directory eco1-signoff
	$(MAKE) --no-print-directory reset-check-eco1 scan-flush-eco1 verify-flat-eco1 cell-count-eco1 adc-enable-v1-0
	$(MAKE) --no-print-directory eco1-top-views
	$(MAKE) --no-print-directory eco1-handoff
	$(MAKE) --no-print-directory eco1-handoff-check eco1-views-check eco1-paths

# Release 1.0 as it was signed off: both levels, its own checks and its hand-off
signoff-1.0:
	$(MAKE) --no-print-directory pe-signoff
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory reset-check scan-flush verify-flat cell-count
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-check

# ---- Antennas of the merged top GDS under a stricter reading of the kit's deck ----
# Not part of make signoff (about nine minutes). The self-test runs the deck on a flagged and a clean
# layout first.
ANTENNA_THREADS ?= 4
.PHONY: antenna-strict
antenna-strict:
	$(KLAYOUT_PYTHON) scripts/antenna_strict.py --self-test --gds $(SUPPLY_GDS) --top lullaby_top \
	--work build/antenna --threads $(ANTENNA_THREADS)
