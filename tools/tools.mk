# Tool commands of the flow

SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)
SIMULATOR_EXE ?= poppy
TOOL_THREADS ?= 8

# Synthesis runs tools/synth.tcl with its settings in the environment: its
# effort (0 to 4, or low, medium, high, max) and the core period that it
# builds for, by default the layout's.
SYNTH_EFFORT ?= medium
SYNTH_PERIOD ?= $(CORE_PERIOD)
RUN_SYNTHESIS = env DESIGN_NAME=$(DESIGN) \
	CORE_PERIOD=$(SYNTH_PERIOD) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_OUT_DIR=$(SYNTHESIS_DIR) \
	SYNTH_LIB_FILES="$(SLOW_CELL_LIB) $(SRAM_LIBS)" \
	SYNTH_LEF_FILES="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_DONT_USE_FILE="$(DONT_USE_FILE)" \
	SYNTH_DONT_USE="$(PLATFORM_DONT_USE)" \
	SYNTH_PARAMETERS="$(RTL_PARAMETERS)" \
	SYNTH_RTL_FILES="$(SYNTHESIS_RTL)" \
	SYNTH_SDC_FILE=$(SDC) \
	$(SYNTHESIS_EXE) tools/synth.tcl

# The stock layout flow, with the layout tool in place of OpenROAD. Each step
# is called by its do- target, so that the project's content stamps, not the
# flow's file dates, decide what runs.
# The layout tool's own options of its tree builder: skew bounded at
# 0.3 ns, a sink slew of 0.25 ns, and no waiting of one clock's tree for
# another's. The builder keeps about 0.3 ns of the bound back for what
# legalization and routing add to skew, so a bound of 0.15 ns made it
# deepen the tree to 12 to 15 cells (layout R8).
CTS_TOOL_ARGS = -max_skew 0.3 -max_sink_slew 0.25 -no_tree_balance

RUN_LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LAYOUT_CONFIG) \
	CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" \
	OPENROAD_EXE=$(LAYOUT_EXE) \
	NUM_CORES=$(TOOL_THREADS) \
	SDC_FILE=$(abspath $(SDC)) \
	SRAM_LIB_DIR=$(abspath $(SRAM_LIB_DIR))

# A database written out as DEF and netlist, for tools that cannot read the
# layout tool's own database
WRITE_VIEWS = env VIEW_DATABASE=$(1) VIEW_DEF=$(2) VIEW_NETLIST=$(3) \
	$(LAYOUT_EXE) -no_init -threads $(TOOL_THREADS) -exit flow/export.tcl

# A layout script with its settings, NAME=VALUE, in the environment
RUN_LAYOUT_SCRIPT = env $(2) $(LAYOUT_EXE) -no_init -threads $(TOOL_THREADS) -exit $(1)

# Read-data capture clock check at one corner: database, corner, libraries,
# extraction rules (none for estimated wires) and report
RUN_CAPTURE_CHECK = env CHECK_DATABASE=$(1) CHECK_CORNER=$(2) CHECK_LIBS="$(3)" CHECK_RULES="$(4)" \
	CHECK_RC=$(RC_FILE) CHECK_SDC=$(SDC) CHECK_REPORT=$(5) \
	$(LAYOUT_EXE) -no_init -threads $(TOOL_THREADS) -exit flow/capture_clock.tcl

# A netlist bench in the simulator, four-state, with timing checks and
# specify paths off; the scripts fill in {files} and {top}
SIMULATE_NETLIST = $(SIMULATOR_EXE) sim -f {files} --top {top} -nospecify --threads $(TOOL_THREADS)

# A unit bench in the simulator from RTL; the scripts fill in {files},
# {top} and {seed}
SIMULATE_UNIT = $(SIMULATOR_EXE) sim -f {files} --top {top} --seed {seed} --threads 4

# The block bench in the simulator from RTL, run in the folder that holds its
# vectors; the scripts fill in {files}, {top} and {timescale}
SIMULATE_BENCH = $(SIMULATOR_EXE) sim -f {files} --top {top} --timescale {timescale} --threads 4

# Placed timing at the slow corner
RUN_TIMING = env TIMING_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" TIMING_DATABASE=$(1) TIMING_SDC=$(2) \
	TIMING_RC=$(RC_FILE) TIMING_REPORT=$(3) \
	$(LAYOUT_EXE) -no_init -threads $(TOOL_THREADS) -exit flow/timing.tcl

# Messages of the layout tool that tell of a constraint that matches nothing
UNMATCHED_CONSTRAINT_MESSAGES = STA-0138 STA-0349 STA-0351 STA-0353 STA-0361 STA-0363 STA-0366 \
	STA-0471 STA-0472 STA-0473 STA-9736
CHECK_LAYOUT_LOGS = tools/check_logs.sh $(UNMATCHED_CONSTRAINT_MESSAGES) --

# Equivalence of the placed netlist and the RTL, guided by the stages of
# synthesis
RUN_EQUIVALENCE = env EQUIVALENCE_PARAMETERS="$(RTL_PARAMETERS)" tools/equivalence.sh $(BUILD_FLOW)/equivalence $(PLACED_NETLIST) $(SYNTH_DIR)/stages \
	-- $(SLOW_CELL_LIB) $(SRAM_LIBS) -- $(RTL_FILES)

# Clock tree report of a database: database, parasitics (placement or
# global_routing), report, activity file of the clock gates (may be empty)
RUN_TREE_REPORT = env TREE_DATABASE=$(1) TREE_PARASITICS=$(2) TREE_REPORT=$(3) TREE_ACTIVITY=$(4) \
	TREE_SLOW_LIBS="$(SLOW_CELL_LIB) $(SRAM_LIBS)" TREE_FAST_LIBS="$(FAST_CELL_LIB) $(SRAM_LIBS)" \
	TREE_TYPICAL_LIBS="$(TYPICAL_CELL_LIB) $(SRAM_LIBS)" TREE_SDC=$(SDC) TREE_RC=$(RC_FILE) \
	$(LAYOUT_EXE) -no_init -threads $(TOOL_THREADS) -exit flow/clock_tree_report.tcl
