# ============================================================
# Makefile   milos_rast builds, layout flow and checks
# ============================================================

.DEFAULT_GOAL := all

-include model/model.mk
include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all FORCE

# ============================================================
# Project
# ============================================================

export TOP        := milos_rast
export THREADS    ?= 8
export PARAMETERS ?=
BUILD             ?= build/flow

export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Functional clock period of the speed grade, in ns, as design.json gives it
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null)

empty :=
space := $(empty) $(empty)
comma := ,

all: place check-floorplan equivalence picture

# ============================================================
# Technology: ASAP7, slow (SS, 0.63 V, 100 C) and fast (FF) corners
# ============================================================

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR             := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVOURS         := LVT RVT SLVT
LEF_FLAVOURS        := L R SL

export TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach flavour,$(LEF_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export MACRO_LEF := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIB := $(LIB_DIR)/fakeregfile_64x64.lib
export LIB_SLOW  := $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# Fast corner (FF, 0.77 V, 25 C) for hold from the clock tree on.
export LIB_FAST  := $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)

# Smallest sizes crowd the pins; DFFHQx4 has no scan twin; scan flops and
# clock gates come only from the scan swap and the RTL.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* DFFASRHQN* SDF*

export SDC_FUNC       := $(abspath constraints/func.sdc)
export SDC_SHIFT      := $(abspath constraints/shift.sdc)
export SDC_HELPER_DIR := /opt/signoff

# ============================================================
# Content stamps
# ============================================================

# $(call stamp,FILES,TEXT) rewrites the target only when the content of the
# files or the text changes, so a stage reruns on new content, never on dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call show_log,LOG) prints the end of a failed step's log.
show_log = { echo "failed, see $(1)"; tail -40 $(1); exit 1; }

# ============================================================
# Synthesis
# ============================================================

SYNTH       := $(BUILD)/synth
SYNTH_STAMP := $(SYNTH)/inputs.sha
NETLIST     := $(SYNTH)/$(TOP).v

# Modules of the top-level units, which synthesis keeps apart for counting.
export UNIT_MODULES := rast_ctrl tri_in tri_setup block_scan hiz coverage quad_queue \
                       depth_interp depth_test depth_ram merge_window quad_out

# Leakier flavours count 15% larger, which keeps SLVT well under its 28%.
export LEAK_PRICE ?= 0.15

.PHONY: synth
synth: $(NETLIST)

$(SYNTH_STAMP): FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl, \
	    $(SYNTHESIS_VERSION) $(PARAMETERS) $(LEAK_PRICE) $(UNIT_MODULES) $(DONT_USE_COMMON) $(LIB_SLOW) $(MACRO_LIB))

$(NETLIST): $(SYNTH_STAMP)
	@test -n "$(RTL_FILES)" || { echo "design.json lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH)
	@echo "synthesis: $(TOP) $(PARAMETERS)"
	@OUT=$(abspath $(SYNTH)) SYNTH_SDC=$(SDC_FUNC) DONT_USE="$(DONT_USE_COMMON)" \
	    $(call run_synthesis,$(SYNTH)/synth.log) || $(call show_log,$(SYNTH)/synth.log)
	@grep -v "^#" $(SYNTH)/results.txt | head -4
	@column -t $(SYNTH)/units.tsv
	@python3 scripts/vt_mix.py $(NETLIST) > $(SYNTH)/vt_mix.txt; status=$$?; cat $(SYNTH)/vt_mix.txt; exit $$status

# ============================================================
# Layout: floorplan, slices and global placement
# ============================================================

# Clock gates come only from the RTL, so the layout tool may not add any.
export DONT_USE := $(DONT_USE_COMMON) ICG*

FLOORPLAN        := $(BUILD)/floorplan
FLOORPLAN_STAMP  := $(FLOORPLAN)/inputs.sha
FLOORPLAN_DB     := $(FLOORPLAN)/$(TOP).odb
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/floorplan.tcl \
                     flow/pdn.tcl flow/scan_swap.tcl

PLACE            := $(BUILD)/place
PLACE_STAMP      := $(PLACE)/inputs.sha
PLACE_DB         := $(PLACE)/$(TOP).odb
PLACE_DEF        := $(PLACE)/$(TOP).def
PLACE_NETLIST    := $(PLACE)/$(TOP).v
PLACE_SCRIPTS    := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/place.tcl \
                    flow/slices.tcl flow/scan_stitch.tcl flow/spares.tcl

.PHONY: floorplan place
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DEF) measure-slices

$(FLOORPLAN_STAMP): $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOORPLAN_SCRIPTS) constraints/func.sdc $(wildcard tools/hooks/floorplan.tcl), \
	    $(LAYOUT_VERSION) $(DONT_USE))

$(FLOORPLAN_DB): $(FLOORPLAN_STAMP)
	@echo "floorplan"
	@STAGE_DIR=$(abspath $(FLOORPLAN)) NETLIST=$(abspath $(NETLIST)) \
	    $(call run_layout,flow/floorplan.tcl,$(FLOORPLAN)/floorplan.log) || $(call show_log,$(FLOORPLAN)/floorplan.log)
	@grep -h "^outline:\|^check_\|^scan:" $(FLOORPLAN)/floorplan.log

$(PLACE_STAMP): $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(PLACE_SCRIPTS) constraints/func.sdc $(wildcard tools/hooks/place.tcl), \
	    $(LAYOUT_VERSION) $(DONT_USE))

$(PLACE_DEF): $(PLACE_STAMP)
	@echo "slices and global placement"
	@STAGE_DIR=$(abspath $(PLACE)) STAGE_INPUT_DB=$(abspath $(FLOORPLAN_DB)) FLOORPLAN_DIR=$(abspath $(FLOORPLAN)) \
	    $(call run_layout,flow/place.tcl,$(PLACE)/place.log) || $(call show_log,$(PLACE)/place.log)
	@grep -h "^slices:\|^check_\|^scan:\|^placed:" $(PLACE)/place.log
	@cat $(PLACE)/setup_worst.txt $(PLACE)/setup_tns.txt
	@python3 scripts/vt_mix.py $(PLACE_NETLIST) > $(PLACE)/vt_mix.txt; status=$$?; cat $(PLACE)/vt_mix.txt; exit $$status

# ============================================================
# Layout: clock tree, repair and routing
# ============================================================

# Each stage reads the database of the one before it and times setup at SS
# and hold at FF.
CTS              := $(BUILD)/cts
CTS_STAMP        := $(CTS)/inputs.sha
CTS_DB           := $(CTS)/$(TOP).odb
CTS_SCRIPTS      := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/clock.tcl flow/scan_restitch.tcl

.PHONY: cts
cts: $(CTS_DB) measure-clock

$(CTS_STAMP): $(PLACE_DEF) FORCE
	$(call stamp,$(PLACE_DB) $(CTS_SCRIPTS) constraints/func.sdc $(wildcard tools/hooks/clock_reports.tcl), \
	    $(LAYOUT_VERSION) $(DONT_USE) $(LIB_FAST))

$(CTS_DB): $(CTS_STAMP)
	@echo "clock tree"
	@STAGE_DIR=$(abspath $(CTS)) STAGE_INPUT_DB=$(abspath $(PLACE_DB)) \
	    $(call run_layout,flow/clock.tcl,$(CTS)/clock.log) || $(call show_log,$(CTS)/clock.log)
	@grep -h "^clock:\|^check_\|^scan:\|CTS-0901" $(CTS)/clock.log
	@cat $(CTS)/setup_worst.txt $(CTS)/hold_worst.txt

REPAIR           := $(BUILD)/repair
REPAIR_STAMP     := $(REPAIR)/inputs.sha
REPAIR_DB        := $(REPAIR)/$(TOP).odb
REPAIR_SCRIPTS   := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/repair.tcl flow/port_buffers.tcl

.PHONY: repair
repair: $(REPAIR_DB)

$(REPAIR_STAMP): $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(REPAIR_SCRIPTS) constraints/func.sdc $(wildcard tools/hooks/repair_reports.tcl tools/hooks/hold_options.tcl tools/hooks/setup_options.tcl), \
	    $(LAYOUT_VERSION) $(DONT_USE) $(LIB_FAST))

$(REPAIR_DB): $(REPAIR_STAMP)
	@echo "timing repair, setup at SS and hold at FF"
	@STAGE_DIR=$(abspath $(REPAIR)) STAGE_INPUT_DB=$(abspath $(CTS_DB)) \
	    $(call run_layout,flow/repair.tcl,$(REPAIR)/repair.log) || $(call show_log,$(REPAIR)/repair.log)
	@grep -h "^check_\|RSZ-0032\|RSZ-0064" $(REPAIR)/repair.log
	@cat $(REPAIR)/setup_worst.txt $(REPAIR)/setup_tns.txt $(REPAIR)/hold_worst.txt $(REPAIR)/area.txt
	@python3 scripts/vt_mix.py $(REPAIR)/$(TOP).v > $(REPAIR)/vt_mix.txt; status=$$?; cat $(REPAIR)/vt_mix.txt; exit $$status

GROUTE           := $(BUILD)/groute
GROUTE_STAMP     := $(GROUTE)/inputs.sha
GROUTE_DB        := $(GROUTE)/$(TOP).odb
GROUTE_SCRIPTS   := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/capacity.tcl flow/global_route.tcl \
                    flow/port_buffers.tcl

.PHONY: groute
groute: $(GROUTE_DB)

$(GROUTE_STAMP): $(REPAIR_DB) FORCE
	$(call stamp,$(REPAIR_DB) $(GROUTE_SCRIPTS) constraints/func.sdc $(wildcard tools/hooks/global_route_reports.tcl tools/hooks/hold_options.tcl tools/hooks/global_route_setup_options.tcl), \
	    $(LAYOUT_VERSION) $(DONT_USE) $(LIB_FAST))

$(GROUTE_DB): $(GROUTE_STAMP)
	@echo "global route"
	@STAGE_DIR=$(abspath $(GROUTE)) STAGE_INPUT_DB=$(abspath $(REPAIR_DB)) \
	    $(call run_layout,flow/global_route.tcl,$(GROUTE)/global_route.log) || $(call show_log,$(GROUTE)/global_route.log)
	@grep -h "^check_\|^overflow:\|^ports:\|GRT-9011" $(GROUTE)/global_route.log
	@STAGE_DEF=$(abspath $(GROUTE)/$(TOP).def) SLICE_DIR=$(abspath $(PLACE)) \
	    $(call run_layout,scripts/measure_slices.tcl,$(GROUTE)/measure_slices.log) || $(call show_log,$(GROUTE)/measure_slices.log)
	@grep "^measure_slices:" $(GROUTE)/measure_slices.log
	@cat $(GROUTE)/setup_worst.txt $(GROUTE)/setup_tns.txt $(GROUTE)/hold_worst.txt $(GROUTE)/area.txt
	@python3 scripts/vt_mix.py $(GROUTE)/$(TOP).v > $(GROUTE)/vt_mix.txt; status=$$?; cat $(GROUTE)/vt_mix.txt; exit $$status

# ============================================================
# Layout: detailed route, fill and GDS
# ============================================================

# The final views stand at the paths that the sign-off configuration names.
ROUTE            := $(BUILD)/route
ROUTE_STAMP      := $(ROUTE)/inputs.sha
ROUTE_DB         := $(ROUTE)/$(TOP).odb
ROUTE_SCRIPTS    := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/route.tcl
ROUTE_DEF        := $(ROUTE)/$(TOP).def
ROUTE_NETLIST    := $(ROUTE)/$(TOP).v
RECOVER          := $(BUILD)/recover
RECOVER_STAMP    := $(RECOVER)/inputs.sha
RECOVER_DB       := $(RECOVER)/$(TOP).odb
RECOVER_DEF      := $(RECOVER)/$(TOP).def
RECOVER_NETLIST  := $(RECOVER)/$(TOP).v
RECOVER_SCRIPTS  := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/vt_recovery.tcl
FINAL            := $(BUILD)/final
FINAL_DEF        := $(FINAL)/$(TOP).def
FINAL_NETLIST    := $(FINAL)/$(TOP).v
FINAL_GDS        := $(FINAL)/$(TOP).gds

.PHONY: route recover eco gds
route: $(ROUTE_DEF)
recover: $(RECOVER_DEF)
eco: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(ROUTE_STAMP): $(GROUTE_DB) FORCE
	$(call stamp,$(GROUTE_DB) $(ROUTE_SCRIPTS) constraints/func.sdc $(wildcard tools/hooks/route_reports.tcl), \
	    $(LAYOUT_VERSION) $(DONT_USE) $(LIB_FAST))

$(ROUTE_DEF): $(ROUTE_STAMP)
	@echo "detailed route, antennas and fill"
	@STAGE_DIR=$(abspath $(ROUTE)) STAGE_INPUT_DB=$(abspath $(GROUTE_DB)) GROUTE_DIR=$(abspath $(GROUTE)) \
	    FINAL_DIR=$(abspath $(ROUTE)) \
	    $(call run_layout,flow/route.tcl,$(ROUTE)/route.log) || $(call show_log,$(ROUTE)/route.log)
	@grep -h "^check_\|^route:" $(ROUTE)/route.log
	@cat $(ROUTE)/setup_worst.txt $(ROUTE)/setup_tns.txt $(ROUTE)/hold_worst.txt $(ROUTE)/area.txt
	@python3 scripts/vt_mix.py $(ROUTE_NETLIST) > $(ROUTE)/vt_mix.txt; status=$$?; cat $(ROUTE)/vt_mix.txt; exit $$status

$(ROUTE_DB): $(ROUTE_DEF) ;

# Cells with setup slack to spare move to slower flavours, SLVT to LVT and
# LVT to RVT, on the routed database. The flavours share their footprints,
# so no wire changes. Only the fault check sets the guard from outside the
# settings.
unexport VT_SETUP_GUARD

$(RECOVER_STAMP): $(ROUTE_DEF) FORCE
	$(call stamp,$(ROUTE_DB) $(RECOVER_SCRIPTS) constraints/func.sdc, \
	    $(LAYOUT_VERSION) $(DONT_USE) $(LIB_FAST))

$(RECOVER_DEF): $(RECOVER_STAMP)
	@echo "threshold-voltage recovery"
	@STAGE_DIR=$(abspath $(RECOVER)) STAGE_INPUT_DB=$(abspath $(ROUTE_DB)) \
	    $(call run_layout,flow/vt_recovery.tcl,$(RECOVER)/vt_recovery.log) || $(call show_log,$(RECOVER)/vt_recovery.log)
	@grep -h "^check_\|^vt_recovery:" $(RECOVER)/vt_recovery.log
	@python3 scripts/vt_mix.py $(RECOVER_NETLIST) > $(RECOVER)/vt_mix.txt; status=$$?; cat $(RECOVER)/vt_mix.txt; exit $$status

$(RECOVER_DB): $(RECOVER_DEF) ;

# The ECO sizes up every driver whose net misses the slew limit in the
# sign-off's own parasitics at SS, and routes its nets again. Those
# parasitics come from a sign-off run on the recovered views where the
# run's record of the DEF it read matches, and from the layout tool's own
# extraction otherwise, as in a build from a clean checkout. The stamp leaves them
# out, because a sign-off run on the ECO's own views writes them again.
ECO              := $(BUILD)/eco
ECO_STAMP        := $(ECO)/inputs.sha
ECO_DB           := $(ECO)/$(TOP).odb
ECO_SCRIPTS      := flow/settings.tcl flow/setup.tcl flow/checks.tcl flow/capacity.tcl flow/eco.tcl flow/vt_recovery.tcl
ECO_SIGNOFF      ?= $(SIGNOFF_OUT)/$(TOP)

$(ECO_STAMP): $(RECOVER_DEF) FORCE
	$(call stamp,$(RECOVER_DB) $(ECO_SCRIPTS) constraints/func.sdc, \
	    $(LAYOUT_VERSION) $(DONT_USE) $(LIB_FAST))

$(FINAL_DEF): $(ECO_STAMP)
	@if python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	    $(ECO_SIGNOFF)/report.json $(FINAL_DEF) $$(sha256sum < $(RECOVER_DEF) | cut -d" " -f1) 2>/dev/null; \
	then parasitics=$(abspath $(ECO_SIGNOFF))/parasitics; echo "slew ECO on the sign-off parasitics of $(ECO_SIGNOFF)"; \
	else parasitics=; echo "slew ECO on its own extraction: no sign-off run on $(RECOVER_DEF)"; fi; \
	STAGE_DIR=$(abspath $(ECO)) STAGE_INPUT_DB=$(abspath $(RECOVER_DB)) FINAL_DIR=$(abspath $(FINAL)) \
	    ECO_PARASITICS=$$parasitics \
	    $(call run_layout,flow/eco.tcl,$(ECO)/eco.log) || $(call show_log,$(ECO)/eco.log)
	@grep -h "^check_\|^eco:" $(ECO)/eco.log
	@cat $(ECO)/setup_worst.txt $(ECO)/setup_tns.txt $(ECO)/hold_worst.txt $(ECO)/area.txt
	@GUARD_ONLY=1 STAGE_DIR=$(abspath $(ECO))/guard STAGE_INPUT_DB=$(abspath $(ECO_DB)) \
	    $(call run_layout,flow/vt_recovery.tcl,$(ECO)/guard.log) || $(call show_log,$(ECO)/guard.log)
	@grep -h "^vt_recovery: [0-9]* cells took" $(ECO)/guard.log
	@if ! grep -q "^vt_recovery: 0 cells took" $(ECO)/guard.log; then \
	    cp $(ECO)/guard/$(TOP).odb $(ECO_DB) && cp $(ECO)/guard/$(TOP).def $(FINAL_DEF) && \
	    cp $(ECO)/guard/$(TOP).v $(FINAL_NETLIST) && echo "eco: final views from the guard's flavours"; fi
	@STAGE_DEF=$(abspath $(FINAL_DEF)) SLICE_DIR=$(abspath $(PLACE)) \
	    $(call run_layout,scripts/measure_slices.tcl,$(ECO)/measure_slices.log) || $(call show_log,$(ECO)/measure_slices.log)
	@grep "^measure_slices:" $(ECO)/measure_slices.log

$(ECO_DB): $(FINAL_DEF) ;

# The layout of every cell is merged from the kit's GDS. The macro has an
# abstract view only, so its cell stays empty.
GDS_CELLS := $(foreach flavour,$(LEF_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@echo "GDS: $@"
	@$(PYTHON_EXE) flow/gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) \
	    --cells $(GDS_CELLS) --allow-empty 'fake.*' --def $(FINAL_DEF) --out $@ \
	    > $(ROUTE)/gds.log 2>&1 || { rm -f $@; $(call show_log,$(ROUTE)/gds.log); }
	@grep "^gds:" $(ROUTE)/gds.log

# ============================================================
# Project checks
# ============================================================

.PHONY: measure-slices measure-clock check-floorplan vt-mix cell-kinds fault-cell-kinds hold-causes hold-drift fault-hold-drift \
        port-cells fault-port-cells setup-gap fault-setup-gap spare-table \
        equivalence picture layout-picture \
        congestion-picture route-picture route-usage

# The checks read the placed layout and the tree unless LAYOUT_DEF and
# CLOCK_DB name later ones, and log beside the stage that they read.
LAYOUT_DEF ?= $(PLACE_DEF)
CLOCK_DB   ?= $(CTS_DB)
CHECK_DIR  := $(if $(filter $(FINAL_DEF),$(LAYOUT_DEF)),$(ROUTE),$(PLACE))
CLOCK_DIR  := $(patsubst %/,%,$(dir $(CLOCK_DB)))

# Every scripted register within 2 um of its site, each sample's 24 depth
# bits inside its slice.
measure-slices: $(LAYOUT_DEF)
	@STAGE_DEF=$(abspath $(LAYOUT_DEF)) SLICE_DIR=$(abspath $(PLACE)) \
	    $(call run_layout,scripts/measure_slices.tcl,$(CHECK_DIR)/measure_slices.log) || $(call show_log,$(CHECK_DIR)/measure_slices.log)
	@grep "^measure_slices:" $(CHECK_DIR)/measure_slices.log

# Clock latency and skew at the registers, port registers and macro clock
# pins, at SS and FF.
measure-clock: $(CLOCK_DB)
	@STAGE_DIR=$(abspath $(CLOCK_DIR))/skew STAGE_INPUT_DB=$(abspath $(CLOCK_DB)) \
	    $(call run_layout,scripts/clock_skew.tcl,$(CLOCK_DIR)/clock_skew.log) || $(call show_log,$(CLOCK_DIR)/clock_skew.log)
	@grep "^clock_skew:" $(CLOCK_DIR)/clock_skew.log

# Utilization, halos, pin sides, macro orientation, routing layers, chains.
check-floorplan: $(LAYOUT_DEF)
	@STAGE_DEF=$(abspath $(LAYOUT_DEF)) STAGE_DIR=$(abspath $(PLACE)) FLOORPLAN_DIR=$(abspath $(FLOORPLAN)) \
	    SYNTH_DIR=$(abspath $(SYNTH)) LIMITS=$(abspath signoff/$(TOP).limits.toml) \
	    $(call run_layout,scripts/check_floorplan.tcl,$(CHECK_DIR)/check_floorplan.log) || $(call show_log,$(CHECK_DIR)/check_floorplan.log)
	@grep "^check_floorplan:" $(CHECK_DIR)/check_floorplan.log

# The scan enable in shift on the placed design, with wires estimated from
# the placement and an ideal clock. It must be timed at SS and FF and meet
# setup. Hold is repaired after the clock tree and judged by the sign-off.
SCAN_ENABLE := $(BUILD)/scan_enable
.PHONY: scan-enable
scan-enable: $(PLACE_DEF)
	@mkdir -p $(SCAN_ENABLE)
	@for corner in SS FF; do \
	    PORT_SDC=$(abspath constraints/shift.sdc) PORT_CORNER=$$corner PORT_SPEF= FINAL_DEF=$(abspath $(PLACE_DEF)) \
	    PORT_TABLE=$(abspath $(SCAN_ENABLE))/shift_$$corner.tsv \
	    $(call run_layout,flow/port_timing.tcl,$(SCAN_ENABLE)/shift_$$corner.log) || \
	    $(call show_log,$(SCAN_ENABLE)/shift_$$corner.log); \
	done
	@python3 scripts/handoff.py groups --name scan_enable --require scan_en --met setup \
	    --setup $(SCAN_ENABLE)/shift_SS.tsv --hold $(SCAN_ENABLE)/shift_FF.tsv

# The last netlist of the flow against the RTL, scan_en held low.
EQUIVALENCE_BUDGET ?= 900
EQUIVALENCE_DIR    := $(BUILD)/equivalence
equivalence: $(PLACE_DEF)
	@echo "equivalence: $(PLACE_NETLIST) against the RTL"
	@$(call run_equivalence,$(EQUIVALENCE_DIR),$(PLACE_NETLIST),$(abspath $(EQUIVALENCE_DIR))/equivalence.log) \
	    || $(call show_log,$(EQUIVALENCE_DIR)/equivalence.log)
	@tail -1 $(EQUIVALENCE_DIR)/equivalence.log | cut -c1-200

# Layout picture, about 800 pixels wide.
PICTURE := $(BUILD)/picture/$(TOP).png
picture: $(PICTURE)
$(PICTURE): $(PLACE_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_DEF=$(abspath $(PLACE_DEF)) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui flow/picture.tcl > $(@D)/picture.log 2>&1 || $(call show_log,$(@D)/picture.log)
	@test -s $@ || $(call show_log,$(@D)/picture.log)
	@echo "picture: $@"

# Final placement with wires hidden, slice registers, spares and regions.
LAYOUT_PICTURE := $(BUILD)/picture/$(TOP)_layout.png
layout-picture: $(LAYOUT_PICTURE)
$(LAYOUT_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	    PICTURE_SLICES=$(abspath $(PLACE)/slice_sites.tsv) PICTURE_REGIONS=$(abspath $(FLOORPLAN)/regions.tsv) \
	    QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -gui flow/picture.tcl > $(@D)/layout.log 2>&1 || $(call show_log,$(@D)/layout.log)
	@! grep -q "^\[ERROR" $(@D)/layout.log || $(call show_log,$(@D)/layout.log)
	@test -s $@ || $(call show_log,$(@D)/layout.log)
	@echo "picture: $@"

# Global-route usage per layer in a window of x (um) on the global route
# database and its guides, as they stand: a missing one fails the target
# rather than being built.
USAGE_WINDOW ?= 60 80
ROUTE_USAGE  := $(GROUTE)/route_usage.txt

# $(call route_usage,LOG,TABLE) measures the window, and writes the usage
# of every gcell to TABLE when one is named.
route_usage = ROUTE_DB=$(abspath $(GROUTE_DB)) ROUTE_GUIDES=$(abspath $(GROUTE)/$(TOP).guide) \
	USAGE_WINDOW="$(USAGE_WINDOW)" USAGE_TABLE=$(2) $(call run_layout,scripts/route_usage.tcl,$(1))

route-usage:
	@test -f $(GROUTE_DB) || { echo "route-usage: $(GROUTE_DB) is missing"; exit 1; }
	@$(call route_usage,$(GROUTE)/route_usage.log,) || $(call show_log,$(GROUTE)/route_usage.log)
	@grep "^route_usage:" $(GROUTE)/route_usage.log | sed 's/^route_usage: //' | tee $(ROUTE_USAGE)

# Global-route usage of the horizontal layers as a heat map, with the
# region edges and any overflowing gcell edges of the congestion report.
CONGESTION_PICTURE := $(BUILD)/picture/$(TOP)_congestion.png
congestion-picture: $(CONGESTION_PICTURE)
$(CONGESTION_PICTURE): $(GROUTE_DB) flow/picture.tcl scripts/route_usage.tcl
	@mkdir -p $(@D)
	@$(call route_usage,$(@D)/route_usage.log,$(abspath $(@D))/route_usage.tsv) || $(call show_log,$(@D)/route_usage.log)
	@PICTURE_DEF=$(abspath $(GROUTE)/$(TOP).def) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 \
	    PICTURE_USAGE=$(abspath $(@D))/route_usage.tsv PICTURE_REGIONS=$(abspath $(FLOORPLAN)/regions.tsv) \
	    PICTURE_MARKERS=$(abspath $(GROUTE)/congestion.rpt) QT_QPA_PLATFORM=offscreen \
	    timeout 600 openroad -no_init -gui flow/picture.tcl > $(@D)/congestion.log 2>&1 || $(call show_log,$(@D)/congestion.log)
	@! grep -q "^\[ERROR" $(@D)/congestion.log || $(call show_log,$(@D)/congestion.log)
	@test -s $@ || $(call show_log,$(@D)/congestion.log)
	@echo "picture: $@"

# Routed layout, about 800 pixels wide.
ROUTE_PICTURE := $(BUILD)/picture/$(TOP)_routed.png
route-picture: $(ROUTE_PICTURE)
$(ROUTE_PICTURE): $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	@PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -gui flow/picture.tcl > $(@D)/routed.log 2>&1 || $(call show_log,$(@D)/routed.log)
	@test -s $@ || $(call show_log,$(@D)/routed.log)
	@echo "picture: $@"

# Final cells by the step that made them, and the hold cells on scan links.
# A cell of no known kind fails the count.
CELL_KINDS := $(ROUTE)/cell_kinds.txt
cell-kinds: $(FINAL_DEF)
	@python3 scripts/cell_kinds.py --synth $(NETLIST) --place $(PLACE_NETLIST) --final $(FINAL_NETLIST) \
	    > $(CELL_KINDS); status=$$?; cat $(CELL_KINDS); exit $$status

# Functional hold cells of the final netlist by path group and by the term
# of the hold check that their delay pays for, each path timed at FF on the
# clock tree database, ahead of hold repair. HOLD_MARGIN defaults to the
# repair stages' margin.
HOLD_CAUSES := $(ROUTE)/hold_causes
HOLD_MARGIN ?= $(shell awk '$$2 == "repair(hold_margin)" {print $$3}' flow/settings.tcl)
hold-causes: $(FINAL_DEF)
	@mkdir -p $(HOLD_CAUSES)
	@python3 scripts/hold_causes.py endpoints --final $(FINAL_NETLIST) --out $(HOLD_CAUSES)/endpoints.txt
	@HOLD_ENDPOINTS=$(abspath $(HOLD_CAUSES)/endpoints.txt) HOLD_TABLE=$(abspath $(HOLD_CAUSES)/hold_paths.tsv) \
	    STAGE_DIR=$(abspath $(HOLD_CAUSES)) STAGE_INPUT_DB=$(abspath $(CTS_DB)) \
	    $(call run_layout,scripts/hold_paths.tcl,$(HOLD_CAUSES)/hold_paths.log) || $(call show_log,$(HOLD_CAUSES)/hold_paths.log)
	@python3 scripts/hold_causes.py table --final $(FINAL_NETLIST) --paths $(HOLD_CAUSES)/hold_paths.tsv \
	    --slices $(PLACE)/slice_sites.tsv --margin $(HOLD_MARGIN) | tee $(HOLD_CAUSES)/hold_causes.txt

# Hold slack at FF moved from each repair stage, on the parasitics that its
# repair used, to the routed and extracted database, for the register
# inputs that the stage left under HOLD_WINDOW ps. The check fails when the
# worst fall leaves less than HOLD_HAND ps of the hold margin.
HOLD_DRIFT  := $(ROUTE)/hold_drift
HOLD_WINDOW := 20
HOLD_HAND   := 2

# $(call hold_slacks,DB,PARASITICS,NAME) writes the hold slack table NAME.tsv.
hold_slacks = SLACK_CHECK=hold PARASITICS=$(2) SLACK_TABLE=$(abspath $(HOLD_DRIFT))/$(3).tsv STAGE_DIR=$(abspath $(HOLD_DRIFT))/$(3) \
	STAGE_INPUT_DB=$(abspath $(1)) $(call run_layout,scripts/register_slacks.tcl,$(HOLD_DRIFT)/$(3).log) \
	|| $(call show_log,$(HOLD_DRIFT)/$(3).log)

hold-drift: $(FINAL_DEF)
	@mkdir -p $(HOLD_DRIFT)
	@$(call hold_slacks,$(REPAIR_DB),placement,repair)
	@$(call hold_slacks,$(GROUTE_DB),global_route,global_route)
	@$(call hold_slacks,$(ECO_DB),extracted,routed)
	@status=0; \
	for stage in repair global_route; do \
	    echo "hold_drift: $$stage stage to the routed database"; \
	    python3 scripts/hold_drift.py --window 30 $(HOLD_DRIFT)/$$stage.tsv $(HOLD_DRIFT)/routed.tsv | grep "move\|under"; \
	    python3 scripts/hold_drift.py --window $(HOLD_WINDOW) --margin $(HOLD_MARGIN) --hand $(HOLD_HAND) \
	        $(HOLD_DRIFT)/$$stage.tsv $(HOLD_DRIFT)/routed.tsv || status=1; \
	done; exit $$status

# Worst setup paths at SS by class (port, macro, sum, wire, select) on the
# placed database and on the global route, for the closure of the speed
# grade. Every path end under CLASS_SLACK ps is listed in the class table.
PATH_CLASSES   := $(BUILD)/path_classes
CLASS_SLACK    ?= 150
CLASS_ADDERS   ?= 4
CLASS_DISTANCE ?= 100

# $(call path_classes,DATABASE,PARASITICS,NAME) sorts one database.
path_classes = mkdir -p $(PATH_CLASSES) && \
	CLASS_SLACK=$(CLASS_SLACK) CLASS_ADDERS=$(CLASS_ADDERS) CLASS_DISTANCE=$(CLASS_DISTANCE) \
	CLASS_TABLE=$(abspath $(PATH_CLASSES))/$(3).tsv PARASITICS=$(2) STAGE_DIR=$(abspath $(PATH_CLASSES))/$(3) \
	STAGE_INPUT_DB=$(abspath $(1)) $(call run_layout,scripts/path_classes.tcl,$(PATH_CLASSES)/$(3).log) \
	|| $(call show_log,$(PATH_CLASSES)/$(3).log); grep "^path_classes:" $(PATH_CLASSES)/$(3).log

.PHONY: path-classes
path-classes: $(GROUTE_DB)
	@echo "path classes: placed database"
	@$(call path_classes,$(PLACE_DB),placement,place)
	@echo "path classes: global route"
	@$(call path_classes,$(GROUTE_DB),global_route,global_route)

# Delay and hold cells on the port nets of the final database. None may be
# removable with hold at FF still at the margin, and every input with delay
# cells keeps the setup reserve at SS.
PORT_CELLS := $(ROUTE)/port_cells
SETUP_KEEP ?= $(shell awk '$$2 == "repair(input_setup_keep)" {print $$3}' flow/settings.tcl)

# $(call port_cells,FOLDER,FAULT_CELL) runs the report into FOLDER.
port_cells = mkdir -p $(1) && HOLD_MARGIN=$(HOLD_MARGIN) SETUP_KEEP=$(SETUP_KEEP) FAULT_CELL=$(2) \
	PORT_TABLE=$(abspath $(1))/port_cells.tsv STAGE_DIR=$(abspath $(1)) STAGE_INPUT_DB=$(abspath $(ECO_DB)) \
	$(call run_layout,scripts/port_cells.tcl,$(1)/port_cells.log)

port-cells: $(FINAL_DEF)
	@$(call port_cells,$(PORT_CELLS),); status=$$?; \
	    grep "^port_cells:" $(PORT_CELLS)/port_cells.log | head -40; test $$status -eq 0

# A hold buffer put at the quad_ready pin, whose endpoints keep tens of ps
# of hold, must fail the report.
fault-port-cells: $(FINAL_DEF)
	@! { $(call port_cells,$(FAULTS)/port_cells,hold_fault); }
	@grep "^port_cells: FAIL quad_ready: hold_fault could go" $(FAULTS)/port_cells/port_cells.log

# Setup slack at SS of the sign-off and of flat timing of the views against
# the layout tool's, endpoint by endpoint on the final database, for the
# recovery's guard. It reads the sign-off's table of path ends, so it runs
# after a sign-off run on the final DEF, and fails when a fall near the
# guard exceeds the cover that the guard keeps for it, or when a port group
# keeps under SETUP_LEAST ps at SS in flat timing of the views.
SETUP_GAP   := $(ROUTE)/setup_gap
SETUP_LEAST ?= 5
SETUP_COVER ?= $(shell awk '$$2 == "vt(setup_cover)" {print $$3}' flow/settings.tcl)
SIGNOFF_RUN    ?= $(SIGNOFF_OUT)/$(TOP)
SIGNOFF_SLACKS  = $(SIGNOFF_RUN)/timing/func/SS/sta.tsv

setup-gap: $(FINAL_DEF)
	@python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2]) != sys.argv[3])' \
	    $(SIGNOFF_RUN)/report.json $(FINAL_DEF) $$(sha256sum < $(FINAL_DEF) | cut -d" " -f1) \
	    || { echo "setup-gap: no sign-off run on $(FINAL_DEF)"; exit 1; }
	@mkdir -p $(SETUP_GAP)
	@SLACK_CHECK=setup PARASITICS=extracted SLACK_TABLE=$(abspath $(SETUP_GAP))/layout.tsv STAGE_DIR=$(abspath $(SETUP_GAP))/work \
	    STAGE_INPUT_DB=$(abspath $(ECO_DB)) $(call run_layout,scripts/register_slacks.tcl,$(SETUP_GAP)/layout.log) \
	    || $(call show_log,$(SETUP_GAP)/layout.log)
	@python3 scripts/setup_gap.py --layout $(SETUP_GAP)/layout.tsv --signoff $(SIGNOFF_SLACKS) \
	    --views $(VIEWS_WORK)/block_func_SS.tsv --cover $(SETUP_COVER) $(if $(SETUP_LEAST),--least $(SETUP_LEAST)) \
	    > $(SETUP_GAP)/setup_gap.txt; \
	    status=$$?; cat $(SETUP_GAP)/setup_gap.txt; exit $$status

# A layout tool that reads every endpoint 50 ps better must fail the check,
# and so must a bar of 1000 ps on the port groups in the views. The window
# takes in the endpoints that the raise moves past 30 ps.
fault-setup-gap: setup-gap
	@mkdir -p $(FAULTS)
	@awk -F'\t' -v OFS='\t' 'NR > 1 && $$2 ~ /^-?[0-9.]+$$/ {$$2 += 50} {print}' $(SETUP_GAP)/layout.tsv > $(FAULTS)/optimistic_layout.tsv
	@! python3 scripts/setup_gap.py --layout $(FAULTS)/optimistic_layout.tsv --signoff $(SIGNOFF_SLACKS) \
	    --window 80 --cover $(SETUP_COVER) > $(FAULTS)/setup_gap.log 2>&1
	@grep "^setup_gap: FAIL" $(FAULTS)/setup_gap.log
	@! python3 scripts/setup_gap.py --layout $(SETUP_GAP)/layout.tsv --signoff $(SIGNOFF_SLACKS) \
	    --views $(VIEWS_WORK)/block_func_SS.tsv --least 1000 > $(FAULTS)/setup_gap_least.log 2>&1
	@grep "^setup_gap: FAIL port groups under" $(FAULTS)/setup_gap_least.log

# A margin of 1 ps, below any fall seen, must fail the drift check, and so
# must the margin itself when more is to be kept in hand than it holds.
fault-hold-drift: hold-drift
	@mkdir -p $(FAULTS)
	@! python3 scripts/hold_drift.py --window $(HOLD_WINDOW) --margin 1 \
	    $(HOLD_DRIFT)/repair.tsv $(HOLD_DRIFT)/routed.tsv > $(FAULTS)/hold_drift.log 2>&1
	@grep "FAIL" $(FAULTS)/hold_drift.log
	@! python3 scripts/hold_drift.py --window $(HOLD_WINDOW) --margin $(HOLD_MARGIN) --hand $(HOLD_MARGIN) \
	    $(HOLD_DRIFT)/repair.tsv $(HOLD_DRIFT)/routed.tsv > $(FAULTS)/hold_drift_hand.log 2>&1
	@grep "FAIL .* to keep in hand" $(FAULTS)/hold_drift_hand.log

# A hold cell renamed to a name of no kind must fail the count.
fault-cell-kinds: $(FINAL_DEF)
	@mkdir -p $(FAULTS)
	@sed '0,/ hold[0-9]* (/s// unknown_cell (/' $(FINAL_NETLIST) > $(FAULTS)/unknown_cell.v
	@! cmp -s $(FINAL_NETLIST) $(FAULTS)/unknown_cell.v
	@! python3 scripts/cell_kinds.py --synth $(NETLIST) --place $(PLACE_NETLIST) --final $(FAULTS)/unknown_cell.v \
	    > $(FAULTS)/cell_kinds.log 2>&1
	@grep "of no known kind" $(FAULTS)/cell_kinds.log

# Spare cells of the final layout by kind and by cluster place, as tables
# for the integration notes.
spare-table: $(FINAL_DEF)
	@python3 scripts/spare_table.py --def $(FINAL_DEF) --regions $(FLOORPLAN)/regions.tsv

# Cells by threshold flavour, SLVT at most 28% of them.
vt-mix:
	@python3 scripts/vt_mix.py $(LAYOUT_NETLIST)

# ============================================================
# Checks seen to fail on bad inputs
# ============================================================

# Each target damages a copy of a result or of the constraints under
# build/flow/faults and passes only when the check stops on it.

FAULTS      := $(BUILD)/faults
FLOW_FAULTS := unmatched unconstrained macro_off_grid macro_overlap supply chain

.PHONY: check-faults $(addprefix fault-,$(FLOW_FAULTS)) fault-floorplan fault-slices fault-equivalence fault-clock \
        fault-clock-lead fault-scan-links fault-vt-mix fault-vt-recovery
check-faults: $(addprefix fault-,$(FLOW_FAULTS)) fault-floorplan fault-slices fault-equivalence fault-clock \
              fault-clock-lead fault-scan-links fault-vt-mix fault-vt-recovery fault-port-cells

$(FAULTS)/unmatched.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@sed 's/quad_data\[\*\]/quad_dta[*]/' $< > $@
	@! cmp -s $< $@
$(FAULTS)/unconstrained.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@sed '/set_output_delay.*east_outputs/d' $< > $@
	@! cmp -s $< $@
$(FAULTS)/%.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@cp $< $@

$(addprefix fault-,$(FLOW_FAULTS)): fault-%: $(FAULTS)/%.sdc $(PLACE_DEF)
	@FAULT=$* SDC_FUNC=$(abspath $<) STAGE_DIR=$(abspath $(FAULTS)/$*) STAGE_INPUT_DB=$(abspath $(PLACE_DB)) \
	    $(call run_layout,scripts/flow_faults.tcl,$(FAULTS)/$*.log) || $(call show_log,$(FAULTS)/$*.log)
	@grep "^flow_faults:" $(FAULTS)/$*.log

# A macro turned over must fail the floorplan check.
fault-floorplan: $(PLACE_DEF)
	@mkdir -p $(FAULTS)
	@sed -E 's/(u_depth_ram_row0_col1\.u_regfile fakeregfile_64x64 \+ [A-Z]+ \( [0-9]+ [0-9]+ \)) N /\1 FN /' \
	    $(PLACE_DEF) > $(FAULTS)/turned_macro.def
	@! cmp -s $(PLACE_DEF) $(FAULTS)/turned_macro.def
	@! STAGE_DEF=$(abspath $(FAULTS)/turned_macro.def) STAGE_DIR=$(abspath $(PLACE)) FLOORPLAN_DIR=$(abspath $(FLOORPLAN)) \
	    SYNTH_DIR=$(abspath $(SYNTH)) LIMITS=$(abspath signoff/$(TOP).limits.toml) \
	    $(call run_layout,scripts/check_floorplan.tcl,$(FAULTS)/floorplan.log)
	@grep "FAULT.*orientation" $(FAULTS)/floorplan.log

# A netlist with every cell turned to SLVT must fail the flavour count.
fault-vt-mix: $(PLACE_DEF)
	@mkdir -p $(FAULTS)
	@sed -E 's/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' $(PLACE_NETLIST) > $(FAULTS)/all_slvt.v
	@! python3 scripts/vt_mix.py $(FAULTS)/all_slvt.v > $(FAULTS)/vt_mix.log 2>&1
	@tail -1 $(FAULTS)/vt_mix.log

# A setup guard of 1 ns, above any slack of the block, must stop the
# recovery before it swaps a cell or writes a database.
fault-vt-recovery: $(ROUTE_DEF)
	@rm -rf $(FAULTS)/recover && mkdir -p $(FAULTS)/recover
	@! VT_SETUP_GUARD=1000 STAGE_DIR=$(abspath $(FAULTS))/recover STAGE_INPUT_DB=$(abspath $(ROUTE_DB)) \
	    $(call run_layout,flow/vt_recovery.tcl,$(FAULTS)/vt_recovery.log)
	@grep -o "vt_recovery: the routed database misses the guard .*" $(FAULTS)/vt_recovery.log
	@test ! -e $(FAULTS)/recover/$(TOP).odb

# A depth register 3 um off its site must fail the slice measurement.
SLICE_FAULT_REGISTER := u_depth_test.write_depth_q[5][12]
fault-slices: $(PLACE_DEF)
	@mkdir -p $(FAULTS)
	@register=$$(awk -F'\t' 'index($$1, "$(SLICE_FAULT_REGISTER)") == 1 {print $$1; exit}' $(PLACE)/slice_sites.tsv); \
	test -n "$$register" || { echo "$(SLICE_FAULT_REGISTER) has no recorded site"; exit 1; }; \
	! STAGE_DEF=$(abspath $(PLACE_DEF)) SLICE_DIR=$(abspath $(PLACE)) DISPLACE="$$register 0 3.0" \
	    $(call run_layout,scripts/measure_slices.tcl,$(FAULTS)/slices.log)
	@grep "^measure_slices:" $(FAULTS)/slices.log

# A skew limit of 1 ps, below any built tree, must fail the clock measurement.
fault-clock: $(CTS_DB)
	@mkdir -p $(FAULTS)
	@! STAGE_DIR=$(abspath $(FAULTS))/clock STAGE_INPUT_DB=$(abspath $(CTS_DB)) SKEW_LIMIT=1 \
	    $(call run_layout,scripts/clock_skew.tcl,$(FAULTS)/clock.log)
	@grep "^clock_skew: FAULT" $(FAULTS)/clock.log

# Macro clock pins moved from their lead buffers onto the nearest register
# leaves lose their lead. Every one must lie late of the FF macro window, and
# no limit but the macro windows may fail. The moved pins load the register
# leaves, which took the register skew of run r22's tree from 15.4 to
# 21.9 ps at SS, so the register skew is held to 60 ps here, as before the
# limit of 20 ps.
fault-clock-lead: $(CTS_DB)
	@rm -rf $(FAULTS)/clock_lead && mkdir -p $(FAULTS)/clock_lead
	@STAGE_DIR=$(abspath $(FAULTS))/clock_lead STAGE_INPUT_DB=$(abspath $(CTS_DB)) \
	    $(call run_layout,scripts/drop_macro_lead.tcl,$(FAULTS)/clock_lead.log) || $(call show_log,$(FAULTS)/clock_lead.log)
	@grep "^drop_macro_lead: [0-9]" $(FAULTS)/clock_lead.log
	@! SKEW_LIMIT=60 STAGE_DIR=$(abspath $(FAULTS))/clock_lead/skew STAGE_INPUT_DB=$(abspath $(FAULTS))/clock_lead/$(TOP).odb \
	    $(call run_layout,scripts/clock_skew.tcl,$(FAULTS)/clock_lead_skew.log)
	@grep "^clock_skew: FAULT ff: .* FF macro window" $(FAULTS)/clock_lead_skew.log
	@! grep "^clock_skew: FAULT" $(FAULTS)/clock_lead_skew.log | grep -v "macro window"
	@moved=$$(awk '/^drop_macro_lead: [0-9]+ macro clock pins now clocked/ {print $$2}' $(FAULTS)/clock_lead.log); \
	late=$$(awk '/^clock_skew: FAULT ff: .* FF macro window/ && $$6 + 0 > $$(NF - 1) + 0' $(FAULTS)/clock_lead_skew.log | wc -l); \
	echo "fault-clock-lead: $$late of $$moved moved macro clock pins late of the FF macro window"; \
	test -n "$$moved" && test "$$late" -eq "$$moved"

# A scan link limit of 10 um, under most links of the chains, must stop the
# clock tree stage before it writes a database.
fault-scan-links: $(PLACE_DEF)
	@rm -rf $(FAULTS)/scan_links && mkdir -p $(FAULTS)/scan_links
	@! SCAN_LINK_LIMIT=10 STAGE_DIR=$(abspath $(FAULTS))/scan_links STAGE_INPUT_DB=$(abspath $(PLACE_DB)) \
	    $(call run_layout,flow/clock.tcl,$(FAULTS)/scan_links.log)
	@grep -o "scan: [0-9]* scan links over the 10 um limit .*" $(FAULTS)/scan_links.log
	@test ! -e $(FAULTS)/scan_links/$(TOP).odb

# One gate of the layout netlist changed must fail equivalence (exit 1).
fault-equivalence: $(PLACE_DEF)
	@mkdir -p $(FAULTS)
	@python3 scripts/swap_gate.py < $(PLACE_NETLIST) > $(FAULTS)/swapped_gate.v
	@$(call run_equivalence,$(FAULTS)/equivalence,$(abspath $(FAULTS)/swapped_gate.v),$(abspath $(FAULTS))/equivalence.log); \
	    status=$$?; tail -1 $(FAULTS)/equivalence.log | cut -c1-200; test $$status -eq 1

# ============================================================
# Project checks after layout
# ============================================================

# Scan shift through every chain and the four-state reset check, on the
# placed netlist unless LAYOUT_NETLIST names a later one. NETLIST given on
# the command line is taken as LAYOUT_NETLIST, and the flow is then not
# rebuilt. The chains keep the order that the placement stitch wrote, or
# for a netlist after the clock tree, the order of the stitch along the tree.
OWN_CHECKS     := build/own_checks
ifeq ($(origin NETLIST),command line)
LAYOUT_NETLIST := $(NETLIST)
endif
LAYOUT_NETLIST ?= $(PLACE_NETLIST)
SCAN_CHAINS    ?= $(if $(filter $(PLACE_NETLIST),$(LAYOUT_NETLIST)),$(PLACE),$(CTS))/scan_chains.tsv
LAYOUT_BUILD   := $(if $(filter $(PLACE_NETLIST),$(LAYOUT_NETLIST)),$(PLACE_DEF))
MACRO_MODELS   := tb/models/fakeregfile_64x64.sv

.PHONY: scan-shift reset-x fault-scan-shift fault-reset-x

# Cell models
CELL_MODELS      := $(OWN_CHECKS)/cells
CELL_MODEL_FILES := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

# The kit models the R flavour alone. Run-time copies renamed to L and SL
# stand in for the other flavours, whose functions are the same.
$(CELL_MODELS)/cells.f: $(CELL_MODEL_FILES)
	@test -n "$(CELL_MODEL_FILES)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(CELL_MODEL_FILES); do \
	    name=$$(basename $$model .v); \
	    cp $$model $(@D)/$$name.v; \
	    for flavour in L SL; do \
	        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_'$$flavour'/g' $$model > $(@D)/$${name}_$$flavour.v; \
	    done; \
	done
	@ls $(abspath $(@D))/*.v > $@

# Scan shift
SCAN_SHIFT  := $(OWN_CHECKS)/scan_shift
SHIFT_BENCH := tests/scan_shift/tb_scan_shift.sv

# $(call shift_setup,NETLIST,FOLDER) writes the chain table and file list.
define shift_setup
@rm -rf $(2) && mkdir -p $(2)
@python3 tests/scan_shift/chain_table.py $(1) $(SCAN_CHAINS) $(2)/chains.svh > $(2)/chains.txt
@{ cat $(CELL_MODELS)/cells.f; printf '%s\n' $(abspath $(MACRO_MODELS) $(1) $(SHIFT_BENCH)); } > $(2)/files.f
endef

shift_chains = $(call simulate_netlist,$(1)/files.f,tb_scan_shift,$(1)/shift.log,+incdir+$(abspath $(1)))

scan-shift: $(CELL_MODELS)/cells.f $(LAYOUT_BUILD)
	@echo "scan shift: $(LAYOUT_NETLIST)"
	$(call shift_setup,$(LAYOUT_NETLIST),$(SCAN_SHIFT))
	@$(call shift_chains,$(SCAN_SHIFT)) || $(call show_log,$(SCAN_SHIFT)/shift.log)
	@grep "^scan_shift:" $(SCAN_SHIFT)/shift.log
	@grep -q "^scan_shift: PASS" $(SCAN_SHIFT)/shift.log

# Reset from X
RESET_X       := $(OWN_CHECKS)/reset_x
RESET_BENCH   := tests/reset_x/tb_reset_x.sv
RESET_LENGTHS := 1 4

# $(call reset_setup,NETLIST,FOLDER) writes the file lists of the RTL and
# of the netlist.
define reset_setup
@rm -rf $(2) && mkdir -p $(2)
@printf '%s\n' $(abspath $(RTL_FILES) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv $(RESET_BENCH)) > $(2)/rtl.f
@{ cat $(CELL_MODELS)/cells.f; printf '%s\n' $(abspath $(MACRO_MODELS) $(1) $(RESET_BENCH)); } > $(2)/netlist.f
endef

# $(call reset_runs,FOLDER) runs both for every reset length, prints the
# results and fails unless every run passes.
reset_runs = \
	status=0; \
	for cycles in $(RESET_LENGTHS); do \
	    $(call simulate,$(1)/rtl.f,tb_reset_x,$(1)/rtl_$$cycles.log,+reset_cycles=$$cycles); \
	    $(call simulate_netlist,$(1)/netlist.f,tb_reset_x,$(1)/netlist_$$cycles.log,+reset_cycles=$$cycles); \
	done; \
	for log in $(1)/rtl_*.log $(1)/netlist_*.log; do \
	    grep -q "^reset_x: PASS" $$log || status=1; \
	    grep -q "^reset_x: \(PASS\|FAIL\)" $$log || { echo "$$log: no result"; tail -20 $$log; }; \
	    grep -h "^ERROR\|^reset_x:" $$log | sed "s|^|$$(basename $$log .log): |"; \
	done; \
	test $$status -eq 0

# quad_data is not checked, since it may be unknown while quad_valid is low.
reset-x: $(CELL_MODELS)/cells.f $(LAYOUT_BUILD)
	@echo "reset from X: the RTL and $(LAYOUT_NETLIST)"
	$(call reset_setup,$(LAYOUT_NETLIST),$(RESET_X))
	@$(call reset_runs,$(RESET_X))

# Faults
OWN_FAULTS := $(OWN_CHECKS)/faults

# Stages 100 and 401 of chain 3 exchange their SI nets, which cuts the chain
# short, and the shift must fail on that chain.
fault-scan-shift: $(CELL_MODELS)/cells.f $(LAYOUT_BUILD)
	@mkdir -p $(OWN_FAULTS)
	@python3 tests/scan_shift/swap_scan_input.py $(SCAN_CHAINS) 3 100 401 \
	    < $(LAYOUT_NETLIST) > $(OWN_FAULTS)/swapped_scan_input.v
	$(call shift_setup,$(OWN_FAULTS)/swapped_scan_input.v,$(OWN_FAULTS)/scan_shift)
	@$(call shift_chains,$(OWN_FAULTS)/scan_shift); status=$$?; \
	    grep "scan_shift: \(FAIL\|chain 3 \)" $(OWN_FAULTS)/scan_shift/shift.log; test $$status -eq 1
	@grep -q "^ERROR.*scan_shift: chain 3 .* wrong" $(OWN_FAULTS)/scan_shift/shift.log

# The flop behind quad_valid loses its reset, and the netlist runs must
# fail on quad_valid.
fault-reset-x: $(CELL_MODELS)/cells.f $(LAYOUT_BUILD)
	@mkdir -p $(OWN_FAULTS)
	@python3 tests/reset_x/drop_reset.py u_quad_out.out_valid_q rst_n u_rast_ctrl.reset_q u_rast_ctrl.reset_early_q \
	    < $(LAYOUT_NETLIST) > $(OWN_FAULTS)/dropped_reset.v
	$(call reset_setup,$(OWN_FAULTS)/dropped_reset.v,$(OWN_FAULTS)/reset_x)
	@! { $(call reset_runs,$(OWN_FAULTS)/reset_x); }
	@for cycles in $(RESET_LENGTHS); do \
	    grep -q "^reset_x: quad_valid wrong" $(OWN_FAULTS)/reset_x/netlist_$$cycles.log || exit 1; \
	done

# ============================================================
# Verification and sign-off
# ============================================================

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT    := build/signoff

.PHONY: model-selftest bench early latency-strict fault-queue-credit fault-half-groups latency-search rate-search ci signoff

# Hand-worked cases of the reference model, built without the design.
MODEL_SELFTEST := build/model_selftest
MODEL_SOURCES  := model/milos_rast_model_pkg.sv tests/cases/model_selftest.sv
model-selftest:
	@mkdir -p $(MODEL_SELFTEST)
	@verilator --binary --timing --build-jobs $(THREADS) -Wno-fatal -Wno-WIDTH -Mdir $(MODEL_SELFTEST) \
	    --top-module model_selftest $(MODEL_SOURCES) \
	    > $(MODEL_SELFTEST)/build.log 2>&1 || $(call show_log,$(MODEL_SELFTEST)/build.log)
	@$(MODEL_SELFTEST)/Vmodel_selftest > $(MODEL_SELFTEST)/run.log 2>&1 || $(call show_log,$(MODEL_SELFTEST)/run.log)
	@grep "^model self-test:" $(MODEL_SELFTEST)/run.log

# Lock, design description, every bench run, the mutants, coverage and the
# planted faults, each of which the bench must catch.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage,faults -j $(THREADS) --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed design, every mode and corner.
early: $(PLACE_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF) -j $(THREADS) --out $(SIGNOFF_OUT)/early

# The latency run with the queue credit checker bound into the RTL. The
# checker names signals inside the design, so it stays out of design.json,
# whose bench files also build on a netlist. The run passes when its last
# BENCH line is BENCH PASS and the checker has reported. It runs outside CI.
LATENCY_STRICT := build/latency_strict
BENCH_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
CREDIT_CHECKER := tb/milos_rast_credit_checker.sv
latency-strict:
	@mkdir -p $(LATENCY_STRICT)
	@verilator --binary --timing --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -Mdir $(LATENCY_STRICT) --top-module tb_milos_rast $(RTL_FILES) $(BENCH_FILES) $(CREDIT_CHECKER) \
	    > $(LATENCY_STRICT)/build.log 2>&1 || $(call show_log,$(LATENCY_STRICT)/build.log)
	@$(LATENCY_STRICT)/Vtb_milos_rast +test=latency +period_ns=$(PERIOD_NS) > $(LATENCY_STRICT)/run.log 2>&1; \
	    grep -h "BENCH\|FIGURE" $(LATENCY_STRICT)/run.log | head -5; \
	    grep -h "^CHECK queue_credit" $(LATENCY_STRICT)/run.log; \
	    grep -q "^CHECK queue_credit" $(LATENCY_STRICT)/run.log && \
	    grep "^BENCH" $(LATENCY_STRICT)/run.log | tail -1 | grep -qx "BENCH PASS"

# The RTL's lint and the bench at COVERAGE_WIDTH = 2, every run but the
# latency run, since only the width of 4 meets the 16-cycle bound
# (Milos-RAST block specification, section 9.7). Its workload run holds the
# quad rate in every window of 100 cycles. The group checker is bound in, and
# checks the half groups' pair entry and the counters of an idle block. The
# target passes when the lint gives no warning, every run ends with BENCH
# PASS and the checker reported in every run.
GROUP_CHECKER  := tb/milos_rast_group_checker.sv
WIDTH_TWO      := build/width_two
WIDTH_TWO_RUNS := workload random+seed=1 random+seed=2 stalls+seed=3 reset tile_state forwarding compare \
                  edges malformed review
.PHONY: bench-width-2
bench-width-2:
	@mkdir -p $(WIDTH_TWO)
	@verilator --lint-only -Wall -GCOVERAGE_WIDTH=2 --top-module $(TOP) $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_R.sv \
	    tb/models/fakeregfile_64x64.sv > $(WIDTH_TWO)/lint.log 2>&1 || $(call show_log,$(WIDTH_TWO)/lint.log)
	@echo "bench-width-2: lint at width 2 clean"
	@sed 's/^\( *parameter int COVERAGE_WIDTH = \)4$$/\12/' rtl/milos_rast.sv > $(WIDTH_TWO)/milos_rast.sv
	@grep -q "parameter int COVERAGE_WIDTH = 2$$" $(WIDTH_TWO)/milos_rast.sv || \
	    { echo "bench-width-2: the width parameter of rtl/milos_rast.sv was not found"; exit 1; }
	@verilator --binary --timing --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -Mdir $(WIDTH_TWO) --top-module tb_milos_rast \
	    $(patsubst rtl/milos_rast.sv,$(WIDTH_TWO)/milos_rast.sv,$(RTL_FILES)) $(BENCH_FILES) $(GROUP_CHECKER) \
	    > $(WIDTH_TWO)/build.log 2>&1 || $(call show_log,$(WIDTH_TWO)/build.log)
	@status=0; \
	for run in $(WIDTH_TWO_RUNS); do \
	    name=$$(echo $$run | tr '+=' '__'); \
	    $(WIDTH_TWO)/Vtb_milos_rast $$(echo "+test=$$run" | sed 's/+seed/ +seed/') +period_ns=$(PERIOD_NS) \
	        > $(WIDTH_TWO)/$$name.log 2>&1; \
	    result=$$(grep "^BENCH" $(WIDTH_TWO)/$$name.log | tail -1); \
	    echo "bench-width-2: $$run: $${result:-no BENCH line}, $$(grep -h "^CHECK half_groups" $(WIDTH_TWO)/$$name.log)"; \
	    grep -h "^workload_windows" $(WIDTH_TWO)/$$name.log; \
	    test "$$result" = "BENCH PASS" || status=1; \
	    grep -q "^CHECK half_groups" $(WIDTH_TWO)/$$name.log || status=1; \
	done; \
	exit $$status

# The width-2 bench with the group checker, on three faulty copies of the
# RTL: a raise count that takes one quad for each east half tested, a pair
# entry taken by every group of two halves, and the six queue entries of
# width 4. Each must fail its run with the checker's message. It runs
# outside CI.
FAULT_HALF_GROUPS := build/fault_half_groups
fault-half-groups:
	@mkdir -p $(FAULT_HALF_GROUPS)/raise $(FAULT_HALF_GROUPS)/pair $(FAULT_HALF_GROUPS)/queue
	@sed 's/^\( *parameter int COVERAGE_WIDTH = \)4$$/\12/' rtl/milos_rast.sv > $(FAULT_HALF_GROUPS)/milos_rast.sv
	@sed "s/4'd2 + {1'b0, g_east_half.cv2_east_q, 1'b0}/4'd2 + {2'b0, g_east_half.cv2_east_q}/" \
	    rtl/coverage.sv > $(FAULT_HALF_GROUPS)/raise/coverage.sv
	@sed "s/^\( *assign next_block  = \).*;$$/\1take_second;/" rtl/block_scan.sv > $(FAULT_HALF_GROUPS)/pair/block_scan.sv
	@sed "s/(COVERAGE_WIDTH == 2) ? 9 : 7;/(COVERAGE_WIDTH == 2) ? 6 : 7;/" \
	    $(FAULT_HALF_GROUPS)/milos_rast.sv > $(FAULT_HALF_GROUPS)/queue/milos_rast.sv
	@! cmp -s rtl/coverage.sv $(FAULT_HALF_GROUPS)/raise/coverage.sv && ! cmp -s rtl/block_scan.sv $(FAULT_HALF_GROUPS)/pair/block_scan.sv && \
	    ! cmp -s $(FAULT_HALF_GROUPS)/milos_rast.sv $(FAULT_HALF_GROUPS)/queue/milos_rast.sv || \
	    { echo "fault-half-groups: a line to damage was not found"; exit 1; }
	@status=0; \
	for fault in raise:coverage:compare pair:block_scan:compare queue:milos_rast:workload; do \
	    name=$${fault%%:*}; unit=$$(echo $$fault | cut -d: -f2); run=$${fault##*:}; \
	    files=$$(echo $(RTL_FILES) | sed "s#rtl/$$unit.sv#$(FAULT_HALF_GROUPS)/$$name/$$unit.sv#; s#rtl/milos_rast.sv#$(FAULT_HALF_GROUPS)/milos_rast.sv#"); \
	    verilator --binary --timing --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	        -Mdir $(FAULT_HALF_GROUPS)/$$name --top-module tb_milos_rast $$files $(BENCH_FILES) $(GROUP_CHECKER) \
	        > $(FAULT_HALF_GROUPS)/$$name/build.log 2>&1 || { echo "fault-half-groups: $$name does not build"; status=1; continue; }; \
	    $(FAULT_HALF_GROUPS)/$$name/Vtb_milos_rast +test=$$run +period_ns=$(PERIOD_NS) > $(FAULT_HALF_GROUPS)/$$name/run.log 2>&1; \
	    run_status=$$?; \
	    echo "fault-half-groups: $$name: exit status $$run_status, $$(grep -h "half group\|idle block\|credit short" $(FAULT_HALF_GROUPS)/$$name/run.log | head -1)"; \
	    test $$run_status -ne 0 && grep -q "half group: pair flag\|idle block holds\|credit short of a pair" $(FAULT_HALF_GROUPS)/$$name/run.log || status=1; \
	done; \
	exit $$status

# The same run on a copy of the queue whose credit frees an empty block or
# pair one cycle after CV2 (an extra registered term for the item that has
# just left CV2). Needles with empty pairs in three cycles in a row then wait
# a cycle for credit. The target passes only when the run fails, exits
# non-zero and prints the credit checker's message. It runs outside CI.
FAULT_QUEUE_CREDIT := build/fault_queue_credit
fault-queue-credit:
	@mkdir -p $(FAULT_QUEUE_CREDIT)
	@sed "s/^\( *+ ((scan_valid_q & (scan_block_q | scan_tile_q)) ? 4'd1 + {3'd0, scan_pair_q} : 4'd0)\);$$/\1\n                       + ((cover_valid \& cover_block) ? 4'd1 + {3'd0, cover_pair} - {3'd0, write} - {3'd0, write_pair} : 4'd0);/" \
	    rtl/quad_queue.sv > $(FAULT_QUEUE_CREDIT)/quad_queue.sv
	@grep -q "(cover_valid & cover_block) ? 4'd1" $(FAULT_QUEUE_CREDIT)/quad_queue.sv || \
	    { echo "fault-queue-credit: the credit sum of rtl/quad_queue.sv was not found"; exit 1; }
	@verilator --binary --timing --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -Mdir $(FAULT_QUEUE_CREDIT) --top-module tb_milos_rast \
	    $(patsubst rtl/quad_queue.sv,$(FAULT_QUEUE_CREDIT)/quad_queue.sv,$(RTL_FILES)) $(BENCH_FILES) $(CREDIT_CHECKER) \
	    > $(FAULT_QUEUE_CREDIT)/build.log 2>&1 || $(call show_log,$(FAULT_QUEUE_CREDIT)/build.log)
	@$(FAULT_QUEUE_CREDIT)/Vtb_milos_rast +test=latency +period_ns=$(PERIOD_NS) > $(FAULT_QUEUE_CREDIT)/run.log 2>&1; \
	    status=$$?; \
	    grep -h "queue credit held\|^latency 17\|^BENCH" $(FAULT_QUEUE_CREDIT)/run.log | head -8; \
	    echo "fault-queue-credit: run exit status $$status"; \
	    test $$status -ne 0 && grep -q "queue credit held the scanner" $(FAULT_QUEUE_CREDIT)/run.log && \
	    grep "^BENCH" $(FAULT_QUEUE_CREDIT)/run.log | tail -1 | grep -q "^BENCH FAIL"

# Search for the thin triangles that keep the scanner longest ahead of their
# first covered block, with and without pairs, for the latency bound of the
# specification. It runs outside CI.
LATENCY_SEARCH := build/latency_search
latency-search:
	@mkdir -p $(LATENCY_SEARCH)
	@gcc -O2 -Wall -o $(LATENCY_SEARCH)/latency_search scripts/latency_search.c -lm
	@printf '%s\n' "1 300000 1" "1 300000 2" "1 300000 3" "1 300000 4" "1 300000 5" "1 300000 6" \
	    "0 100000 1" "0 100000 2" "0 100000 3" | \
	    xargs -P $(THREADS) -L 1 sh -c '$(LATENCY_SEARCH)/latency_search $$0 $$1 $$2 > $(LATENCY_SEARCH)/run_$$0_$$2.txt'
	@echo "pairs:  $$(grep -h worst $(LATENCY_SEARCH)/run_1_*.txt | sort -k2 -n | tail -1)"
	@echo "single: $$(grep -h worst $(LATENCY_SEARCH)/run_0_*.txt | sort -k2 -n | tail -1)"

# Search on the RTL, built at both widths with the depth macro's model, for
# the pairs of triangles of 8 to 24 quads and any box whose streams hold the
# fewest quads in a window of 100 cycles: copies of the first, the first
# after the fixed 8-quad triangle of the workload run, and the first after
# the second, each in turn. Every climbed pair must keep at least 95. It
# runs outside CI.
RATE_SEARCH := build/rate_search
RATE_STARTS := 1000
RATE_STEPS  := 300
rate-search:
	@rm -f $(RATE_SEARCH)/run_*.txt
	@for width in 2 4; do \
	    mkdir -p $(RATE_SEARCH)/width_$$width; \
	    verilator --cc --exe --build -j $(THREADS) -O3 -Wno-fatal -Wno-lint -Wno-style -GCOVERAGE_WIDTH=$$width \
	        --top-module $(TOP) -CFLAGS -O2 -Mdir $(RATE_SEARCH)/width_$$width \
	        $(RTL_FILES) $(MACRO_MODELS) tb/models/ICGx1_ASAP7_75t_R.sv scripts/rate_search.cpp \
	        > $(RATE_SEARCH)/width_$$width/build.log 2>&1 || $(call show_log,$(RATE_SEARCH)/width_$$width/build.log); \
	done
	@for width in 2 4; do for seed in 1 2 3 4; do echo "$$width $$seed"; done; done | \
	    xargs -P $(THREADS) -L 1 sh -c '$(RATE_SEARCH)/width_$$0/V$(TOP) $(RATE_STARTS) $(RATE_STEPS) $$1 > $(RATE_SEARCH)/run_$$0_$$1.txt'
	@status=0; \
	for width in 2 4; do \
	    climbed=$$(cat $(RATE_SEARCH)/run_$${width}_*.txt | awk '/^climbed/ { n += $$2 } END { print n + 0 }'); \
	    worst=$$(grep -h "^worst:" $(RATE_SEARCH)/run_$${width}_*.txt | sort -k3 -n | head -1); \
	    misses=$$(cat $(RATE_SEARCH)/run_$${width}_*.txt | grep -c "^miss:"); \
	    echo "rate-search: width $$width: $$climbed pairs climbed, $$misses below 95"; \
	    echo "rate-search: width $$width: $${worst:-no result}"; \
	    test -n "$$worst" -a "$$climbed" -gt 0 -a "$$misses" -eq 0 || status=1; \
	done; \
	exit $$status

# The test command of the README, run by CI on every landing.
ci: model-selftest bench bench-width-2 place check-floorplan scan-enable equivalence early

# The whole sign-off on the final views, then the project's own checks on
# the final netlist and database, the bench at COVERAGE_WIDTH = 2, then the
# hand-off views with their read-back and the setup gap against them.
# Every check runs, and the target fails when any of them fails.
# The sign-off runs with the release bars, under which nothing may be open.
# SIGNOFF_OPTIONS=--record runs it without them and renews runs/signoff.csv,
# since a release run compares the figures with that record.
SIGNOFF_JOBS    := 8
SIGNOFF_OPTIONS ?= --release
FINAL_CHECKS := scan-shift reset-x measure-slices measure-clock check-floorplan latency-strict vt-mix cell-kinds \
                hold-causes hold-drift port-cells
signoff: $(FINAL_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	for check in $(FINAL_CHECKS); do \
	    echo "signoff: $$check on the final views"; \
	    $(MAKE) --no-print-directory $$check LAYOUT_NETLIST=$(FINAL_NETLIST) \
	        LAYOUT_DEF=$(FINAL_DEF) CLOCK_DB=$(ECO_DB) || { echo "signoff: $$check FAIL"; status=1; }; \
	done; \
	echo "signoff: bench at COVERAGE_WIDTH = 2"; \
	$(MAKE) --no-print-directory bench-width-2 || { echo "signoff: bench-width-2 FAIL"; status=1; }; \
	echo "signoff: hand-off views from the final database"; \
	$(MAKE) --no-print-directory views || { echo "signoff: views FAIL"; status=1; }; \
	echo "signoff: setup-gap on the final views"; \
	$(MAKE) --no-print-directory setup-gap || { echo "signoff: setup-gap FAIL"; status=1; }; \
	exit $$status

# ============================================================
# Hand-off views
# ============================================================

# Every view comes from the final database: parasitics, timing model and
# abstract, each corner in a session of its own, the hand-off constraints of
# each mode, and the GDS, netlist and DEF. The views are written into a work
# folder and replace the last ones only once every view has been written and
# read back, so a failed build leaves none.
VIEWS         := $(BUILD)/views
VIEWS_WORK    := $(BUILD)/views_work
VIEWS_NEW     := $(VIEWS_WORK)/views
VIEWS_STAMP   := $(VIEWS_WORK)/inputs.sha
VIEWS_TABLE   := $(VIEWS)/port_slacks.txt
VIEWS_SCRIPTS := flow/settings.tcl flow/views.tcl flow/port_timing.tcl scripts/handoff.py \
                 scripts/lef_readback.tcl scripts/model_readback.tcl
VIEW_CORNERS  := SS FF
VIEW_MODES    := func shift

# The scan enable is held low in func and must be timed in shift.
TIMER_VERSION  = $(shell sta -version 2>/dev/null)

# Read-back tolerances (ps). The hand-off constraints must give every port
# group the slack that the block's own give. The timing model may differ
# from flat timing by its lumped clock pin and by the interpolation of its
# tables at the 4 fF load, as the Milos-RAST integration notes derive in
# section 7.3.
SDC_TOLERANCE   := 1
MODEL_TOLERANCE := 4

# $(call view_step,NAME,COMMAND) runs one step of the views. A failed step
# fails the views, and the steps after it still run.
view_step = { $(2) || { echo "views: $(1) FAIL"; status=1; }; }

# $(call log_tail,LOG) shows the end of a failed step's log.
log_tail = { echo "see $(1)"; tail -20 $(1); false; }

# $(call view_corner,CORNER) writes the parasitics and timing model of one
# corner, and at SS the abstract.
view_corner = VIEWS_DIR=$(abspath $(VIEWS_NEW)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) VIEW_CORNER=$(1) \
	FINAL_DEF=$(abspath $(FINAL_DEF)) $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/views_$(1).log) \
	&& grep -h "^views:" $(VIEWS_WORK)/views_$(1).log || $(call log_tail,$(VIEWS_WORK)/views_$(1).log)

# $(call port_timing,SDC,CORNER,TABLE,SPEF_DIR) times the ports of the
# routed block and resolves the budgets of the constraints.
port_timing = PORT_SDC=$(abspath $(1)) PORT_CORNER=$(2) PORT_TABLE=$(abspath $(3)) \
	PORT_SPEF=$(abspath $(4))/$(TOP)_$(2).spef FINAL_DEF=$(abspath $(FINAL_DEF)) \
	$(call run_layout,flow/port_timing.tcl,$(basename $(3)).log) \
	&& grep -h "^port_timing:" $(basename $(3)).log || $(call log_tail,$(basename $(3)).log)

# $(call lef_readback,LEF,LOG) reads the abstract back into the layout tool.
lef_readback = ABSTRACT_LEF=$(abspath $(1)) ABSTRACT_PORTS=$(abspath $(VIEWS_WORK))/ports.tsv \
	$(call run_layout,scripts/lef_readback.tcl,$(2)); status_lef=$$?; grep -h "^lef_readback:" $(2); \
	test $$status_lef -eq 0

# $(call model_readback,LIB,CORNER,SDC,TABLE) times a timing model on a top
# that holds the block, in OpenROAD's timer.
model_readback = MODEL_LIB=$(abspath $(1)) MODEL_CORNER=$(2) MODEL_SDC=$(abspath $(3)) PORT_TABLE=$(abspath $(4)) \
	MODEL_PORTS=$(abspath $(VIEWS_WORK))/ports.tsv \
	MODEL_TOP=$(abspath $(VIEWS_WORK))/top.v sta -no_init -no_splash -threads $(THREADS) -exit scripts/model_readback.tcl \
	> $(basename $(4)).log 2>&1; status_model=$$?; grep -h "^model_readback:" $(basename $(4)).log; \
	test $$status_model -eq 0

.PHONY: views fault-views
views: $(VIEWS_TABLE)
	@cat $(VIEWS_TABLE)

$(VIEWS_STAMP): $(FINAL_GDS) FORCE
	$(call stamp,$(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_GDS) constraints/func.sdc constraints/shift.sdc \
	    $(SDC_HELPER_DIR)/sdc.tcl $(VIEWS_SCRIPTS), \
	    $(LAYOUT_VERSION) $(TIMER_VERSION) $(TECH_LEF) $(MACRO_LEF) $(LIB_SLOW) $(LIB_FAST) $(MACRO_LIB) \
	    $(SDC_TOLERANCE) $(MODEL_TOLERANCE))

$(VIEWS_TABLE): $(VIEWS_STAMP)
	@echo "hand-off views: $(VIEWS)"
	@rm -rf $(VIEWS) $(VIEWS_NEW) && mkdir -p $(VIEWS_NEW)
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	    $(call view_step,model and parasitics $$corner,$(call view_corner,$$corner)); \
	done; \
	$(call view_step,port table,python3 scripts/handoff.py top --netlist $(FINAL_NETLIST) --top $(TOP) \
	    --ports $(VIEWS_WORK)/ports.tsv --verilog $(VIEWS_WORK)/top.v); \
	for mode in $(VIEW_MODES); do \
	    for corner in $(VIEW_CORNERS); do \
	        $(call view_step,$$mode budgets $$corner,$(call port_timing,constraints/$$mode.sdc,$$corner,$(VIEWS_WORK)/block_$${mode}_$$corner.tsv,$(VIEWS_NEW))); \
	    done; \
	    $(call view_step,$$mode hand-off SDC,python3 scripts/handoff.py sdc --sdc constraints/$$mode.sdc --mode $$mode \
	        --netlist $(FINAL_NETLIST) --top $(TOP) --slow $(VIEWS_WORK)/block_$${mode}_SS.tsv \
	        --fast $(VIEWS_WORK)/block_$${mode}_FF.tsv --out $(VIEWS_NEW)/$$mode.sdc); \
	    for corner in $(VIEW_CORNERS); do \
	        $(call view_step,$$mode hand-off timing $$corner,$(call port_timing,$(VIEWS_NEW)/$$mode.sdc,$$corner,$(VIEWS_WORK)/handoff_$${mode}_$$corner.tsv,$(VIEWS_NEW))); \
	    done; \
	    echo "views: $$mode hand-off SDC against the block's, setup at SS and hold at FF"; \
	    $(call view_step,$$mode hand-off SDC check,python3 scripts/handoff.py compare --name sdc_check \
	        --setup $(VIEWS_WORK)/block_$${mode}_SS.tsv $(VIEWS_WORK)/handoff_$${mode}_SS.tsv \
	        --hold $(VIEWS_WORK)/block_$${mode}_FF.tsv $(VIEWS_WORK)/handoff_$${mode}_FF.tsv \
	        $$(test $$mode = shift && echo --require scan_en) \
	        --tolerance $(SDC_TOLERANCE) --labels block$(comma)hand-off --out $(VIEWS_NEW)/port_slacks_$$mode.txt \
	        --title "Port slacks (ps) of $(TOP) in $$mode$(comma) block and hand-off constraints$(comma) worst setup at SS and worst hold at FF"); \
	done; \
	$(call view_step,abstract read-back,$(call lef_readback,$(VIEWS_NEW)/$(TOP).lef,$(VIEWS_WORK)/lef_readback.log)); \
	for corner in $(VIEW_CORNERS); do \
	    $(call view_step,model read-back $$corner,$(call model_readback,$(VIEWS_NEW)/$(TOP)_$$corner.lib,$$corner,$(VIEWS_NEW)/func.sdc,$(VIEWS_WORK)/model_$$corner.tsv)); \
	done; \
	echo "views: timing model against flat timing, func, setup at SS and hold at FF"; \
	$(call view_step,model slack check,python3 scripts/handoff.py compare --name model_check \
	    --setup $(VIEWS_WORK)/block_func_SS.tsv $(VIEWS_WORK)/model_SS.tsv \
	    --hold $(VIEWS_WORK)/block_func_FF.tsv $(VIEWS_WORK)/model_FF.tsv \
	    --tolerance $(MODEL_TOLERANCE) --labels flat$(comma)model --out $(VIEWS_NEW)/port_slacks.txt \
	    --title "Port slacks (ps) of $(TOP) in func$(comma) worst setup at SS and worst hold at FF"); \
	$(call view_step,copies,cp $(FINAL_GDS) $(FINAL_NETLIST) $(FINAL_DEF) $(VIEWS_NEW)/); \
	if [ $$status -ne 0 ]; then rm -rf $(VIEWS_NEW); echo "views: FAIL, no views written"; exit 1; fi
	@mv $(VIEWS_NEW) $(VIEWS)
	@ls $(VIEWS)

# A model without the quad_ready pin, an abstract without tri_ready, a
# hand-off SDC with the tri_ready setup budget 2 ps off and the FF model
# timed as the SS one must each fail the read-back, and the func tables,
# where scan_en is held low, the demand that scan_en be timed.
VIEW_FAULTS := $(FAULTS)/views
fault-views: $(VIEWS_TABLE)
	@rm -rf $(VIEW_FAULTS) && mkdir -p $(VIEW_FAULTS)
	@awk '/^    pin\("quad_ready"\)/ {skip = 1} !skip {print} skip && /^    }$$/ {skip = 0}' \
	    $(VIEWS)/$(TOP)_SS.lib > $(VIEW_FAULTS)/no_quad_ready_SS.lib
	@! cmp -s $(VIEWS)/$(TOP)_SS.lib $(VIEW_FAULTS)/no_quad_ready_SS.lib
	@! { $(call model_readback,$(VIEW_FAULTS)/no_quad_ready_SS.lib,SS,$(VIEWS)/func.sdc,$(VIEW_FAULTS)/model_SS.tsv); }
	@grep -q "^model_readback: FAIL pin quad_ready missing" $(VIEW_FAULTS)/model_SS.log
	@sed '/^  PIN tri_ready$$/,/^  END tri_ready$$/d' $(VIEWS)/$(TOP).lef > $(VIEW_FAULTS)/no_tri_ready.lef
	@! cmp -s $(VIEWS)/$(TOP).lef $(VIEW_FAULTS)/no_tri_ready.lef
	@! { $(call lef_readback,$(VIEW_FAULTS)/no_tri_ready.lef,$(VIEW_FAULTS)/lef_readback.log); }
	@grep -q "^lef_readback: FAIL pin tri_ready missing" $(VIEW_FAULTS)/lef_readback.log
	@awk '/^set_output_delay .* -max .*tri_ready\]$$/ {$$5 = sprintf("%.3f", $$5 + 2)} {print}' \
	    $(VIEWS)/func.sdc > $(VIEW_FAULTS)/tri_ready_moved.sdc
	@! cmp -s $(VIEWS)/func.sdc $(VIEW_FAULTS)/tri_ready_moved.sdc
	@$(call port_timing,$(VIEW_FAULTS)/tri_ready_moved.sdc,SS,$(VIEW_FAULTS)/handoff_func_SS.tsv,$(VIEWS))
	@! python3 scripts/handoff.py compare --name sdc_check --tolerance $(SDC_TOLERANCE) --labels block,hand-off \
	    --setup $(VIEWS_WORK)/block_func_SS.tsv $(VIEW_FAULTS)/handoff_func_SS.tsv > $(VIEW_FAULTS)/sdc_check.log
	@grep "^sdc_check: FAIL" $(VIEW_FAULTS)/sdc_check.log
	@$(call model_readback,$(VIEWS)/$(TOP)_FF.lib,SS,$(VIEWS)/func.sdc,$(VIEW_FAULTS)/model_FF_as_SS.tsv)
	@! python3 scripts/handoff.py compare --name model_check --tolerance $(MODEL_TOLERANCE) --labels flat,model \
	    --setup $(VIEWS_WORK)/block_func_SS.tsv $(VIEW_FAULTS)/model_FF_as_SS.tsv > $(VIEW_FAULTS)/model_check.log
	@grep "^model_check: FAIL" $(VIEW_FAULTS)/model_check.log | tail -2
	@! python3 scripts/handoff.py compare --name sdc_check --tolerance $(SDC_TOLERANCE) --labels block,hand-off \
	    --require scan_en --setup $(VIEWS_WORK)/block_func_SS.tsv $(VIEWS_WORK)/handoff_func_SS.tsv \
	    > $(VIEW_FAULTS)/scan_en_held.log
	@grep "^sdc_check: FAIL scan_en setup: timed in neither" $(VIEW_FAULTS)/scan_en_held.log

# ============================================================
# Housekeeping
# ============================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/repair $(BUILD)/groute \
	    $(BUILD)/route $(BUILD)/recover $(BUILD)/eco $(BUILD)/final $(BUILD)/equivalence $(BUILD)/picture $(BUILD)/faults \
	    $(BUILD)/views $(BUILD)/views_work

# ============================================================
# Release 1.3
# ============================================================

include eco/eco.mk
