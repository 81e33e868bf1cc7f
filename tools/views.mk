# Timing views from sign-off's parasitics and their check, included at the end of tools.mk

# Each level's abstract and Liberty views are written by laypnr from the routed database and the SPEF of the
# level's sign-off run, which is the one handed off, one corner a session, with each clock mux held at the
# delays and output slews that sta gives it on the level's netlist and sign-off parasitics. The release 1.0
# views in build/pe/views and build/top/views stay as the layout flow reads them. A later top names its own
# database, DEF, sign-off run and views folder through the TOP_VIEWS_ variables, TOP_SIGNOFF_OUT and PE_VIEWS.
VIEWS_THREADS ?= 4
PE_SIGNOFF_VIEWS := build/pe/views_signoff
TOP_SIGNOFF_VIEWS ?= build/top/views_signoff
TOP_VIEWS_RESULTS ?= $(TOP_ECO_RESULTS)
TOP_VIEWS_DEF ?= build/top/lullaby_top.def
VIEWS_SCRIPTS := scripts/signoff_views.py scripts/handoff_sdc.py flow/common/signoff_views.tcl \
	flow/common/clock_mux_timing.tcl \
	flow/common/unannotated.tcl

$(PE_SIGNOFF_VIEWS)/lullaby_pe.lef: $(PE_SIGNOFF_OUT)/report.json $(VIEWS_SCRIPTS)
	$(PYTHON) scripts/signoff_views.py --timer "$(LAYPNR) -exit" --mux-timer "$(VIEWS_TIMER)" --jobs $(VIEWS_THREADS) --level lullaby_pe \
	--odb $(PE_ECO_RESULTS)/6_final.odb --sdc $(PE_ECO_RESULTS)/6_final.sdc --def build/pe/lullaby_pe.def \
	--signoff $(PE_SIGNOFF_OUT) --out $(PE_SIGNOFF_VIEWS) --work build/views_work/lullaby_pe

$(TOP_SIGNOFF_VIEWS)/lullaby_top.lef: $(TOP_SIGNOFF_OUT)/report.json $(VIEWS_SCRIPTS)
	$(PYTHON) scripts/signoff_views.py --timer "$(LAYPNR) -exit" --mux-timer "$(VIEWS_TIMER)" --jobs $(VIEWS_THREADS) --level lullaby_top \
	--odb $(TOP_VIEWS_RESULTS)/6_final.odb --sdc $(TOP_VIEWS_RESULTS)/6_final.sdc --def $(TOP_VIEWS_DEF) \
	--signoff $(TOP_SIGNOFF_OUT) --pe-views $(PE_VIEWS) --out $(TOP_SIGNOFF_VIEWS) \
	--work build/views_work/$(notdir $(TOP_SIGNOFF_OUT))

.PHONY: pe-views-signoff top-views-signoff views-signoff
pe-views-signoff: $(PE_SIGNOFF_VIEWS)/lullaby_pe.lef
top-views-signoff: $(TOP_SIGNOFF_VIEWS)/lullaby_top.lef
views-signoff: pe-views-signoff top-views-signoff

# The compact outline's views, from its own sign-off run. Their cell is lullaby_top, the module, and their
# files are named after the level.
TOP2X2_SIGNOFF_VIEWS := build/top_2x2/views_signoff

$(TOP2X2_SIGNOFF_VIEWS)/lullaby_top_2x2.lef: $(TOP2X2_SIGNOFF_OUT)/report.json $(VIEWS_SCRIPTS)
	$(PYTHON) scripts/signoff_views.py --timer "$(LAYPNR) -exit" --mux-timer "$(VIEWS_TIMER)" --jobs $(VIEWS_THREADS) --level lullaby_top_2x2 \
	--odb $(TOP2X2_ECO_RESULTS)/6_final.odb --sdc $(TOP2X2_ECO_RESULTS)/6_final.sdc \
	--def build/top_2x2/lullaby_top_2x2.def --signoff $(TOP2X2_SIGNOFF_OUT) --pe-views $(PE_VIEWS) \
	--out $(TOP2X2_SIGNOFF_VIEWS) --work build/views_work/lullaby_top_2x2

.PHONY: top_2x2-views-signoff
top_2x2-views-signoff: $(TOP2X2_SIGNOFF_VIEWS)/lullaby_top_2x2.lef

# Every port arc of the views against the level's netlist and sign-off parasitics, in sta as sign-off times
# them. The top is timed with the PE views that its sign-off read. The views are no prerequisites, so the
# check reads what stands; CHECK_PE_VIEWS and CHECK_TOP_VIEWS point it at other views.
VIEWS_TIMER ?= sta -no_splash -exit
CHECK_PE_VIEWS ?= $(PE_SIGNOFF_VIEWS)
CHECK_TOP_VIEWS ?= $(TOP_SIGNOFF_VIEWS)

.PHONY: pe-views-check top-views-check views-check
pe-views-check:
	$(PYTHON) scripts/check_views.py --timer "$(VIEWS_TIMER)" --jobs $(VIEWS_THREADS) --level lullaby_pe \
	--views $(CHECK_PE_VIEWS) --signoff $(PE_SIGNOFF_OUT) --sdc $(PE_ECO_RESULTS)/6_final.sdc \
	--work build/views_check/lullaby_pe
top-views-check:
	$(PYTHON) scripts/check_views.py --timer "$(VIEWS_TIMER)" --jobs $(VIEWS_THREADS) --level lullaby_top \
	--views $(CHECK_TOP_VIEWS) --signoff $(TOP_SIGNOFF_OUT) --pe-views $(PE_VIEWS) \
	--sdc $(TOP_VIEWS_RESULTS)/6_final.sdc --work build/views_check/$(notdir $(TOP_SIGNOFF_OUT))
views-check: pe-views-check top-views-check

CHECK_TOP2X2_VIEWS ?= $(TOP2X2_SIGNOFF_VIEWS)

.PHONY: top_2x2-views-check
top_2x2-views-check:
	$(PYTHON) scripts/check_views.py --timer "$(VIEWS_TIMER)" --jobs $(VIEWS_THREADS) --level lullaby_top_2x2 \
	--views $(CHECK_TOP2X2_VIEWS) --signoff $(TOP2X2_SIGNOFF_OUT) --pe-views $(PE_VIEWS) \
	--sdc $(TOP2X2_ECO_RESULTS)/6_final.sdc --work build/views_check/lullaby_top_2x2
