# ============================================================
# tools.mk   tool commands of the flow
# ============================================================
# The top Makefile speaks of synthesis, the layout tool, equivalence
# checking and the simulator; this file names the programs behind them.

SYNTHESIS   := gatesyn
LAYOUT      := laypnr
EQUIVALENCE := eqcheck
SIMULATOR   := poppy

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

# $(call run_synthesis,LOG) runs tools/synth.tcl with the exported settings.
run_synthesis = $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1

SYNTHESIS_VERSION = $(shell $(SYNTHESIS) --version 2>/dev/null)

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

# $(call run_layout,SCRIPT,LOG) runs one flow script to its end.
run_layout = $(LAYOUT) -exit $(1) > $(2) 2>&1

LAYOUT_VERSION = $(shell $(LAYOUT) -version 2>/dev/null | tail -1)

# Stage hooks: flow scripts source tools/hooks/STAGE.tcl when it exists.
export FLOW_HOOKS := $(abspath tools/hooks)

# ------------------------------------------------------------
# Equivalence checking
# ------------------------------------------------------------

# $(call run_equivalence,FOLDER,NETLIST,LOG) proves a layout netlist equal
# to the RTL with scan_en held low, and exits as the checker does (0 equal,
# 1 different, other codes no answer). The checker refuses a path through a
# symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. The scan outputs exist in the
# layout alone, so they leave both designs. Where the reference holds free
# values (x, undriven nets, full or parallel cases) any value of them passes.
run_equivalence = \
	rm -rf $(1) && mkdir -p $(1)/inputs && \
	$(SYNTHESIS) ref --top $(TOP) $(foreach parameter,$(PARAMETERS),-G $(parameter)) \
	    $(foreach lib,$(LIB_SLOW) $(MACRO_LIB),--lib $(lib)) \
	    --remove-port scan_out --findings $(1)/inputs/findings.txt \
	    -o $(1)/inputs/reference.v $(RTL_FILES) > $(1)/reference.log 2>&1 && \
	python3 scripts/drop_port.py scan_out < $(2) > $(1)/inputs/netlist.v && \
	cp -r $(SYNTH)/stages $(1)/inputs/stages && \
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(1)/inputs/findings.txt \
	    && echo dont_care || echo free) && \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIB_SLOW) $(MACRO_LIB)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$golden_x"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml && \
	( cd $$(readlink -f $(1)) && $(EQUIVALENCE) --config job.yaml > $(3) 2>&1 )

# $(call compare_netlists,FOLDER,REFERENCE,NETLIST,LOG) compares two
# synthesized netlists of the same top register by register, without scan,
# and exits as the checker does. Its report.json names the points that
# differ, the cells it suspects and the registers that have no partner.
compare_netlists = \
	rm -rf $(1) && mkdir -p $(1)/inputs && \
	cp $(2) $(1)/inputs/reference.v && cp $(3) $(1)/inputs/netlist.v && \
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v']"; \
	  echo "  - ['inputs/netlist.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIB_SLOW) $(MACRO_LIB)))]"; \
	  echo "mode: replace"; \
	  echo "clock: ['clk']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: 'report.json'"; } > $(1)/job.yaml && \
	( cd $$(readlink -f $(1)) && $(EQUIVALENCE) --config job.yaml > $(4) 2>&1 )

EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE) --version 2>/dev/null)

# ------------------------------------------------------------
# Simulation
# ------------------------------------------------------------

SIMULATION_THREADS ?= 4
SIMULATION_SECONDS ?= 300

# $(call simulate,FILELIST,TOP,LOG,ARGUMENTS) compiles and runs a testbench
# in four states, every register and net starting at X. It exits 1 on
# $error or a failed assertion, and 124 past the time limit.
simulate = timeout $(SIMULATION_SECONDS) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 \
	--threads $(SIMULATION_THREADS) $(4) > $(3) 2>&1

# A layout netlist runs on the kit's cell models in zero delay, with their
# specify blocks and timing checks off.
simulate_netlist = $(call simulate,$(1),$(2),$(3),-nospecify $(4))

SIMULATOR_VERSION = $(shell $(SIMULATOR) --version 2>/dev/null)
