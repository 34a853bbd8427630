# Tavira-TR

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
DESIGN = tavira_tr
BUILD = build
BUILD_FLOW = $(BUILD)/flow
SYNTH_DIR = $(BUILD_FLOW)/synth

# Layouts: base is the outline of release 1.5's layout R20, signed off at
# both speed grades, and compact is the compact derivative in the two-line
# chip's slot, signed off at 80 MHz. Both start from the one synthesized
# netlist and run the same scripts with their own settings.
VARIANT = base
ifeq ($(VARIANT),base)
LAYOUT_CONFIG = flow/config.mk
LAYOUT_HOME = $(BUILD_FLOW)
STAMPS = $(BUILD_FLOW)/stamps
PIN_FILE = flow/pin_positions.txt
MACRO_FILE =
SIGNOFF_NAME = $(DESIGN)
PICTURE_NAME = $(DESIGN)
BASE_HASH = runs/base_layout.sha256
ECO_VARIANT = eco
ECO_DIR = $(BUILD)/eco
else ifeq ($(VARIANT),compact)
LAYOUT_CONFIG = flow/compact.mk
LAYOUT_HOME = $(BUILD)/compact
STAMPS = $(BUILD_FLOW)/stamps/compact
PIN_FILE = $(wildcard flow/compact_pins.txt)
MACRO_FILE = flow/compact_macros.txt
SIGNOFF_NAME = $(DESIGN)_compact
PICTURE_NAME = $(DESIGN)_compact
BASE_HASH = runs/compact_layout.sha256
ECO_VARIANT = compact_eco
ECO_DIR = $(LAYOUT_HOME)/eco
else
$(error VARIANT is base or compact, not $(VARIANT))
endif
RESULTS = $(BUILD_FLOW)/results/sky130hd/$(DESIGN)/$(VARIANT)
LOGS = $(BUILD_FLOW)/logs/sky130hd/$(DESIGN)/$(VARIANT)
REPORTS = $(BUILD_FLOW)/reports/sky130hd/$(DESIGN)/$(VARIANT)

.PHONY: all help synth hold-repair-check compact-macros compact-pins signoff-steps signoff-inputs ci-compact picture-congestion signoff-run-90 grt-tree-report clock-trial clock-tree-report eco-synth eco picture-eco base-hash base-check outline outline-sized floorplan floorplan-final place cts grt route final signoff signoff-capture signoff-run capture-fault picture-routed timing ci ci-model ci-signoff ci-flow ci-equivalence ci-early picture clean-flow FORCE
all: place

help:
	@echo "VARIANT=compact       any target below on the compact derivative (tavira_tr_compact) instead of the base layout"
	@echo "make synth            synthesis at the slow corner, with cell counts"
	@echo "make floorplan        outline, keep-out, scan swap, macros, taps, power grid"
	@echo "make place            scan chains, pins, global and detailed placement"
	@echo "make cts              clock tree, repair, and the read-data capture clock check"
	@echo "make route            global and detailed route with antenna repair, fill cells"
	@echo "make final            final database, DEF, netlist and GDS of the base layout"
	@echo "make eco              the metal-only ECO of the base layout: plan, rewiring of spare cells, incremental route, views and GDS"
	@echo "make signoff          both layouts built, then the project's own checks and the whole sign-off of each, side by side"
	@echo "make base-check       the base layout's DEF against its recorded hash, with a moved-cell copy that must fail"
	@echo "make eco-check        layers below mcon and components of the ECO against the base; eco-check-fault on bad copies"
	@echo "make spare-table      the table of spare cells, used and free, in runs/spare_cells.rst"
	@echo "make picture-eco      close-up picture of the ECO's cells and nets under runs/"
	@echo "make eco-paths        setup and hold of the ECO's endpoints on the sign-off extraction"
	@echo "make floorplan-final  the floorplan check on the final DEF too, keep-out obstructions included"
	@echo "make hold-repair-check  every hold repair ran with the hold-fix list free and every setup repair with its delay cells barred, with seven bad logs"
	@echo "make ci               the model tests, ci-signoff, the estimator bench against release 1.1 with its bad copies, ci-flow, ci-equivalence, ci-early, the netlist checks, the proofs of the surviving mutants, the rate clipped scenarios, the ECO check's bad layouts, the SRAM wrappers' gate bench and the macro select check with their bad copies, as CI runs them"
	@echo "make timing           placed setup timing with the worst paths"
	@echo "make picture          layout picture of the placed design under runs/"
	@echo "make picture-routed   layout picture of the routed design with its supply straps, pins and keep-out under runs/"
	@echo "make picture-clock    picture of the core_clk tree by level over the final floorplan under runs/"
	@echo "make picture-congestion  picture of the global route's demand over capacity under runs/"
	@echo "make compact-macros compact-pins  the compact derivative's recorded macro places and pins (with VARIANT=compact)"
	@echo "make ci-compact       the compact derivative's flow through placement with its checks and early sign-off"
	@echo "make handoff          hand-off views for chip integration in build/handoff/views (VARIANT=compact: build/compact/handoff/views), with their check"
	@echo "make mutant-proof     the proofs that the surviving mutants of the status unit and the NCO can't be seen at the ports, with their bad cases"
	@echo "make mutant-proof-units  the same without the block-level spacing job"
	@echo "make clip-cases       each rate clipped scenario alone through the block bench (CASES_RTL=DIR for other RTL)"
	@echo "make clip-cases-release  the same on release 1.2's RTL, where every scenario must fail"
	@echo "make cases-bench      the block bench's cases as design.json lists them, in the simulator"
	@echo "make handoff-fault    the hand-off check on nineteen bad views (twenty with VARIANT=compact, which adds the base layout's LEF), each of which must fail"
	@echo "make select-check     the block bench's cases with a checker that every macro read select comes with an issued tone; select-check-fault on sign-off's mutant 95"
	@echo "make macro-gate-bench  the SRAM wrappers' clock gates, writes and reads against a model of the memory, on three seeds"
	@echo "make macro-gate-bench-fault  the same bench on ten bad copies of the wrappers (gate enables, test enables, an ungated clk1, scan writes, capture edge, a read port always selected, write mask), each of which must fail"

# Kit
KIT = $(PDK_ROOT)/sky130A/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYPICAL_CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
MAX_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
MIN_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_LIB_DIR = $(BUILD)/platform
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_TT_1p8V_25C.lib)
DONT_USE_FILE = $(wildcard platform/dont_use.txt)
RC_FILE = $(firstword $(wildcard platform/rc_table.tcl) $(PLATFORM_DIR)/setRC.tcl)
PLATFORM_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# Design
RTL_FILES = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
RTL_PARAMETERS =
SDC = constraints/func.sdc
# The constraints take the core clock period of the speed grade from
# CORE_PERIOD. The base layout serves both grades, so it is built and checked
# at the 90 MHz grade's 11.111 ns, and sign-off judges it at both. The
# compact derivative is built, checked and signed off at 12.5 ns.
ifeq ($(VARIANT),compact)
export CORE_PERIOD = 12.5
else
export CORE_PERIOD = 11.111
endif
# Synthesis builds for the 80 MHz grade's period and repair in the layout
# closes the 90 MHz grade. Built for 11.111 ns, the same RTL took 6% more
# cells for no gain at sign-off (trials T0 and T6).
SYNTH_PERIOD = 12.5

SYNTHESIS_RTL = $(RTL_FILES)
SYNTHESIS_DIR = $(SYNTH_DIR)

include tools/tools.mk

# Rewrite a stamp only when the content of its inputs or settings changes, so
# that a new checkout, whose files all have new dates, redoes nothing.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo '$(STAMP_SETTINGS)'; sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stamp: inputs of $* changed"; fi
FORCE:

# Run-time copies of the SRAM views without the 0.04 ns pin limit
ifneq ($(wildcard platform/make_platform.py),)
$(SRAM_LIBS) &: platform/make_platform.py
	python3 platform/make_platform.py --runtime $(SRAM_LIB_DIR)
else
$(SRAM_LIB_DIR)/%_TT_1p8V_25C.lib: $(KIT)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
endif

# Run-time copies of the SRAM LEFs with an antenna gate area on every input
# pin, which the kit's views lack
$(SRAM_LIB_DIR)/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@
	@echo "SRAM LEF: $$(grep -c ANTENNAGATEAREA $@) input pins with a gate area in $@"

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/cells.txt
SYNTH_STAMPS = $(BUILD_FLOW)/stamps
$(SYNTH_STAMPS)/synth.sha: STAMP_SETTINGS = SYNTH_PERIOD=$(SYNTH_PERIOD) $(RTL_PARAMETERS) $(PLATFORM_DONT_USE) $(RUN_SYNTHESIS)
$(SYNTH_STAMPS)/synth.sha: $(RTL_FILES) $(SDC) $(SRAM_LIBS) $(SRAM_LEFS) $(DONT_USE_FILE) tools/synth.tcl
$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_STAMPS)/synth.sha
	@rm -rf $(SYNTH_DIR)/stages
	$(RUN_SYNTHESIS) 2>&1 | tee $(BUILD_FLOW)/synth.log
$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/$(DESIGN).v flow/count_cells.py
	python3 flow/count_cells.py --netlist $< --output $@

# Synthesis of the RTL as it stands, for the metal-only ECO: the netlist that
# the ECO layout must equal
ECO_SYNTH_DIR = $(ECO_DIR)/synth
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v
$(STAMPS)/eco_synth.sha: STAMP_SETTINGS = SYNTH_PERIOD=$(SYNTH_PERIOD) $(RTL_PARAMETERS) $(PLATFORM_DONT_USE) $(RUN_SYNTHESIS)
$(STAMPS)/eco_synth.sha: SYNTHESIS_RTL = $(RTL_FILES)
$(STAMPS)/eco_synth.sha: SYNTHESIS_DIR = $(ECO_SYNTH_DIR)
$(STAMPS)/eco_synth.sha: $(RTL_FILES) $(SDC) $(SRAM_LIBS) $(SRAM_LEFS) $(DONT_USE_FILE) tools/synth.tcl
$(ECO_SYNTH_DIR)/$(DESIGN).v: SYNTHESIS_RTL = $(RTL_FILES)
$(ECO_SYNTH_DIR)/$(DESIGN).v: SYNTHESIS_DIR = $(ECO_SYNTH_DIR)
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/eco_synth.sha
	@rm -rf $(ECO_SYNTH_DIR)/stages
	@mkdir -p $(ECO_SYNTH_DIR)
	$(RUN_SYNTHESIS) 2>&1 | tee $(ECO_DIR)/synth.log

# Outline, fixed at RTL freeze. flow/outline.mk was written by flow/outline.py
# from the frozen netlist at 45% starting utilization; `make outline-sized`
# writes it again from the current netlist, for a change of the RTL that moves
# the outline.
outline: $(BUILD_FLOW)/outline.mk
$(BUILD_FLOW)/outline.mk: flow/outline.mk
	@mkdir -p $(@D)
	cp $< $@
outline-sized: $(SYNTH_DIR)/$(DESIGN).v flow/outline.py flow/config.mk
	env $$(sed -n 's/^export \(FLOORPLAN_[A-Z]*\|KEEPOUT_SIZE\|MACRO_CHANNEL\|TAP_PITCH\) = \(.*\)/\1=\2/p' flow/config.mk) \
	  TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 \
	  python3 flow/outline.py --netlist $< --lef $(CELL_LEF) $(SRAM_LEFS) --output flow/outline.mk

# Layout steps, each restarted only when its own inputs or an earlier step change
$(STAMPS)/1_synth.sha: STAMP_SETTINGS = CORE_PERIOD=$(CORE_PERIOD) $(RUN_LAYOUT)
$(STAMPS)/1_synth.sha: $(SYNTH_DIR)/$(DESIGN).v $(SDC) $(SRAM_LIBS) $(SRAM_LEFS) flow/config.mk $(LAYOUT_CONFIG) $(wildcard platform/platform.mk) \
	$(RC_FILE)
$(STAMPS)/2_1_floorplan.sha: $(STAMPS)/1_synth.sha $(BUILD_FLOW)/outline.mk flow/floorplan.tcl flow/scan_swap.tcl
$(STAMPS)/2_2_floorplan_macro.sha: $(STAMPS)/2_1_floorplan.sha flow/macros.tcl
$(STAMPS)/2_3_floorplan_tapcell.sha: $(STAMPS)/2_2_floorplan_macro.sha flow/tapcell.tcl
$(STAMPS)/2_4_floorplan_pdn.sha: $(STAMPS)/2_3_floorplan_tapcell.sha flow/pdn.tcl flow/pdn_pins.tcl
$(STAMPS)/3_1_place_gp_skip_io.sha: $(STAMPS)/2_4_floorplan_pdn.sha flow/scan_stitch.tcl
$(STAMPS)/3_2_place_iop.sha: $(STAMPS)/3_1_place_gp_skip_io.sha flow/pins.tcl $(PIN_FILE)
$(STAMPS)/3_3_place_gp.sha: $(STAMPS)/3_2_place_iop.sha flow/post_global_place.tcl flow/capture_flops.tcl flow/checks.tcl \
	flow/spares.tcl
$(STAMPS)/3_4_place_resized.sha: $(STAMPS)/3_3_place_gp.sha
$(STAMPS)/3_5_place_dp.sha: $(STAMPS)/3_4_place_resized.sha flow/padding.tcl flow/post_detail_place.tcl flow/grid_check.tcl

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha
	@mkdir -p $(@D)
	cp $(SYNTH_DIR)/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(RUN_LAYOUT) do-1_synth
$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.sha $(RESULTS)/1_synth.odb
	$(RUN_LAYOUT) do-2_1_floorplan
$(RESULTS)/2_2_floorplan_macro.odb: $(STAMPS)/2_2_floorplan_macro.sha $(RESULTS)/2_1_floorplan.odb
	$(RUN_LAYOUT) do-2_2_floorplan_macro
$(RESULTS)/2_3_floorplan_tapcell.odb: $(STAMPS)/2_3_floorplan_tapcell.sha $(RESULTS)/2_2_floorplan_macro.odb
	$(RUN_LAYOUT) do-2_3_floorplan_tapcell
$(RESULTS)/2_4_floorplan_pdn.odb: $(STAMPS)/2_4_floorplan_pdn.sha $(RESULTS)/2_3_floorplan_tapcell.odb
	$(RUN_LAYOUT) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
$(RESULTS)/3_1_place_gp_skip_io.odb: $(STAMPS)/3_1_place_gp_skip_io.sha $(RESULTS)/2_4_floorplan_pdn.odb
	$(RUN_LAYOUT) do-3_1_place_gp_skip_io
$(RESULTS)/3_2_place_iop.odb: $(STAMPS)/3_2_place_iop.sha $(RESULTS)/3_1_place_gp_skip_io.odb
	$(RUN_LAYOUT) do-3_2_place_iop
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/3_3_place_gp.sha $(RESULTS)/3_2_place_iop.odb
	$(RUN_LAYOUT) do-3_3_place_gp
$(RESULTS)/3_4_place_resized.odb: $(STAMPS)/3_4_place_resized.sha $(RESULTS)/3_3_place_gp.odb
	$(RUN_LAYOUT) do-3_4_place_resized
$(RESULTS)/3_5_place_dp.odb: $(STAMPS)/3_5_place_dp.sha $(RESULTS)/3_4_place_resized.odb
	$(RUN_LAYOUT) do-3_5_place_dp do-3_place do-3_place.sdc

floorplan: $(RESULTS)/2_4_floorplan_pdn.odb
place: $(RESULTS)/3_5_place_dp.odb

# Clock tree, routing and finishing, with their settings in flow/route.mk
# The stock final step deletes the routing obstructions before it writes
# 6_final.def, which the GDS merge reads. Sign-off, the checks and the
# hand-off read the DEF written from the final database instead, which keeps
# the keep-out's obstructions on every layer.
BASE_FINAL_DEF = $(LAYOUT_HOME)/$(DESIGN).final.def
BASE_FINAL_GDS = $(LAYOUT_HOME)/$(DESIGN).gds
BASE_FINAL_NETLIST = $(LAYOUT_HOME)/$(DESIGN).final.v
CAPTURE_CTS_REPORT = $(LAYOUT_HOME)/$(DESIGN).capture_clock.cts.txt
CAPTURE_FINAL_REPORT = $(LAYOUT_DIR)/$(DESIGN).capture_clock.final.txt
CAPTURE_FAULT_DATABASE = $(LAYOUT_HOME)/capture_fault/4_cts.odb
SLOW_CAPTURE_LIBS = $(SLOW_CELL_LIB) $(SRAM_LIBS)
FAST_CAPTURE_LIBS = $(FAST_CELL_LIB) $(SRAM_LIBS)

$(STAMPS)/4_1_cts.sha: $(STAMPS)/3_5_place_dp.sha $(SDC) flow/route.mk flow/padding.tcl flow/cts.tcl flow/clock_gates.tcl \
	flow/clock_macros.tcl flow/clock_root.tcl flow/clock_flatten.tcl flow/clock_trim.tcl flow/scan_enable_repair.tcl flow/post_cts.tcl \
	platform/hold_repair.tcl
$(STAMPS)/5_1_grt.sha: $(STAMPS)/4_1_cts.sha flow/global_route.tcl flow/post_global_route.tcl platform/hold_repair.tcl
$(STAMPS)/5_2_route.sha: $(STAMPS)/5_1_grt.sha flow/decap.tcl
$(STAMPS)/5_3_fillcell.sha: $(STAMPS)/5_2_route.sha
$(STAMPS)/6_report.sha: $(STAMPS)/5_3_fillcell.sha

$(RESULTS)/4_cts.odb: $(STAMPS)/4_1_cts.sha $(RESULTS)/3_5_place_dp.odb
	$(RUN_LAYOUT) do-4_1_cts do-4_cts
# The capture clock check must pass before routing, but a new date on its
# report alone does not route again.
$(RESULTS)/5_1_grt.odb: $(STAMPS)/5_1_grt.sha $(RESULTS)/4_cts.odb | $(CAPTURE_CTS_REPORT)
	$(RUN_LAYOUT) do-5_1_grt
$(RESULTS)/5_2_route.odb: $(STAMPS)/5_2_route.sha $(RESULTS)/5_1_grt.odb
	$(RUN_LAYOUT) do-5_2_route
$(RESULTS)/5_route.odb: $(STAMPS)/5_3_fillcell.sha $(RESULTS)/5_2_route.odb
	$(RUN_LAYOUT) do-5_3_fillcell do-5_route do-5_route.sdc
$(RESULTS)/6_final.odb: $(STAMPS)/6_report.sha $(RESULTS)/5_route.odb
	$(RUN_LAYOUT) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

cts: $(CAPTURE_CTS_REPORT)

# Clock tree trials: the tree and the global route of the placed design in a
# layout variant of their own, with settings given as NAME=VALUE in
# TRIAL_SETTINGS, and the tree report at both stages
TRIAL = trial
TRIAL_SETTINGS =
TRIAL_RESULTS = $(BUILD_FLOW)/results/sky130hd/$(DESIGN)/$(TRIAL)
TRIAL_DIR = $(BUILD)/trials/$(TRIAL)
clock-trial: $(RESULTS)/3_5_place_dp.odb flow/clock_tree_report.tcl
	@mkdir -p $(TRIAL_RESULTS) $(TRIAL_DIR)
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(TRIAL_RESULTS)/
	$(RUN_LAYOUT) FLOW_VARIANT=$(TRIAL) $(TRIAL_SETTINGS) do-4_1_cts do-4_cts > $(TRIAL_DIR)/cts.log 2>&1
	$(call RUN_TREE_REPORT,$(TRIAL_RESULTS)/4_cts.odb,placement,$(TRIAL_DIR)/cts.txt,$(TREE_ACTIVITY)) > $(TRIAL_DIR)/cts_report.log 2>&1
	$(RUN_LAYOUT) FLOW_VARIANT=$(TRIAL) $(TRIAL_SETTINGS) do-5_1_grt > $(TRIAL_DIR)/grt.log 2>&1
	$(call RUN_TREE_REPORT,$(TRIAL_RESULTS)/5_1_grt.odb,global_routing,$(TRIAL_DIR)/grt.txt,$(TREE_ACTIVITY)) > $(TRIAL_DIR)/grt_report.log 2>&1
	@cat $(TRIAL_DIR)/cts.txt $(TRIAL_DIR)/grt.txt

grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(BASE_FINAL_GDS) $(BASE_FINAL_DEF) $(BASE_FINAL_NETLIST)

# GDS from the final DEF, with the pin shapes copied from datatype 16 to 20
# so that the drawn wires reach them in the decks. The stream also writes the
# DEF's blockages as marker shapes and a boundary over the whole die, so both
# are shaped to the block's footprint, and no shape lies in the keep-out.
$(BASE_FINAL_GDS): $(RESULTS)/6_final.odb $(BASE_FINAL_DEF) flow/gds_pins.py flow/footprint.py
	rm -f $(RESULTS)/6_1_merged.gds $(RESULTS)/6_final.gds
	$(RUN_LAYOUT) do-gds
	klayout -zz -rd input=$(RESULTS)/6_final.gds -rd output=$(LAYOUT_HOME)/$(DESIGN).pins.gds -r flow/gds_pins.py
	python3 flow/footprint.py --def $(BASE_FINAL_DEF) --gds-input $(LAYOUT_HOME)/$(DESIGN).pins.gds --gds-output $@

# Final DEF, and the routed netlist without taps, fill and decap
$(BASE_FINAL_DEF) $(BASE_FINAL_NETLIST) &: $(RESULTS)/6_final.odb flow/export.tcl
	@mkdir -p $(@D)
	$(call WRITE_VIEWS,$<,$(BASE_FINAL_DEF),$(BASE_FINAL_NETLIST))

# Metal-only ECO on the routed base layout: a plan that wires spare cells of
# the base into the logic that the RTL adds, the rewiring and incremental
# routing, then the flow's final report and GDS in a layout variant of its own
ECO_RESULTS = $(BUILD_FLOW)/results/sky130hd/$(DESIGN)/$(ECO_VARIANT)
ECO_PLAN = $(ECO_DIR)/eco_plan.tcl
ECO_SUMMARY = $(ECO_DIR)/eco_plan.json
ECO_FINAL_DEF = $(ECO_DIR)/$(DESIGN).final.def
ECO_FINAL_GDS = $(ECO_DIR)/$(DESIGN).gds
ECO_FINAL_NETLIST = $(ECO_DIR)/$(DESIGN).final.v

$(ECO_PLAN) $(ECO_SUMMARY) &: $(BASE_FINAL_NETLIST) $(BASE_FINAL_DEF) $(ECO_SYNTH_DIR)/$(DESIGN).v flow/eco_plan.py
	python3 flow/eco_plan.py --netlist $(BASE_FINAL_NETLIST) --def $(BASE_FINAL_DEF) \
	  --synth $(ECO_SYNTH_DIR)/$(DESIGN).v --liberty $(SLOW_CELL_LIB) --plan $(ECO_PLAN) --summary $(ECO_SUMMARY)
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO_PLAN) flow/eco.tcl flow/global_route.tcl flow/padding.tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/reports
	$(call RUN_LAYOUT_SCRIPT,flow/eco.tcl,FLOW_DIR=$(CURDIR)/flow ECO_INPUT=$(RESULTS)/6_final.odb ECO_PLAN=$(ECO_PLAN) \
	  ECO_OUTPUT=$@ ECO_REPORTS=$(ECO_DIR)/reports) 2>&1 | tee $(ECO_DIR)/eco.log
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(RUN_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report
$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) &: $(ECO_RESULTS)/6_final.odb flow/export.tcl
	$(call WRITE_VIEWS,$<,$(ECO_FINAL_DEF),$(ECO_FINAL_NETLIST))
$(ECO_FINAL_GDS): $(ECO_RESULTS)/6_final.odb $(ECO_FINAL_DEF) flow/gds_pins.py flow/footprint.py
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(RUN_LAYOUT) FLOW_VARIANT=$(ECO_VARIANT) do-gds
	klayout -zz -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_DIR)/$(DESIGN).pins.gds -r flow/gds_pins.py
	python3 flow/footprint.py --def $(ECO_FINAL_DEF) --gds-input $(ECO_DIR)/$(DESIGN).pins.gds --gds-output $@
eco: $(ECO_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST)

# The base layout that the ECO starts from must be the one whose sign-off was
# recorded: its final DEF's hash stands in BASE_HASH (runs/base_layout.sha256 for R20,
# runs/compact_layout.sha256 for the compact derivative), written by
# make base-hash, and the check must fail on a copy with one coordinate moved.
base-hash: $(BASE_FINAL_DEF)
	sha256sum $(BASE_FINAL_DEF) > $(BASE_HASH)
base-check: $(BASE_FINAL_DEF) $(BASE_HASH)
	sha256sum --strict --check $(BASE_HASH)
	@mkdir -p $(ECO_DIR)/base_check
	sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(BASE_FINAL_DEF) > $(ECO_DIR)/base_check/moved.def
	@if sed 's|$(BASE_FINAL_DEF)|$(ECO_DIR)/base_check/moved.def|' $(BASE_HASH) | sha256sum --strict --check > /dev/null 2>&1; then \
	  echo "Base check: FAIL, a base DEF with one cell moved passed"; exit 1; fi
	@echo "Base check: the base layout is the recorded one, and a copy with one cell moved fails"

# The layout that sign-off, the project's checks on the final layout and the
# hand-off judge: the base layout (LAYOUT=base) or a metal-only ECO of it
# (LAYOUT=eco)
LAYOUT = base
ifeq ($(LAYOUT),eco)
LAYOUT_DIR = $(ECO_DIR)
FINAL_DATABASE = $(ECO_RESULTS)/6_final.odb
FINAL_DEF = $(ECO_FINAL_DEF)
FINAL_GDS = $(ECO_FINAL_GDS)
FINAL_NETLIST = $(ECO_FINAL_NETLIST)
FINAL_SYNTH = $(ECO_SYNTH_DIR)/$(DESIGN).v
else ifeq ($(LAYOUT),base)
LAYOUT_DIR = $(LAYOUT_HOME)
FINAL_DATABASE = $(RESULTS)/6_final.odb
FINAL_DEF = $(BASE_FINAL_DEF)
FINAL_GDS = $(BASE_FINAL_GDS)
FINAL_NETLIST = $(BASE_FINAL_NETLIST)
FINAL_SYNTH = $(LAYOUT_HOME)/synth/$(DESIGN).v
else
$(error LAYOUT is eco or base, not $(LAYOUT))
endif

# The compact derivative's layout folder holds a byte copy of the one
# synthesized netlist, for sign-off's comparison with the RTL.
ifneq ($(LAYOUT_HOME)/synth,$(SYNTH_DIR))
$(LAYOUT_HOME)/synth/$(DESIGN).v: $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p $(@D)
	cp $< $@
endif

# Tree report of the final layout, for the picture of the tree
CLOCK_TREE_REPORT = $(LAYOUT_DIR)/$(DESIGN).clock_tree.txt
clock-tree-report: $(CLOCK_TREE_REPORT)
$(CLOCK_TREE_REPORT): $(FINAL_DATABASE) flow/clock_tree_report.tcl
	$(call RUN_TREE_REPORT,$<,placement,$@,$(TREE_ACTIVITY)) > $@.log 2>&1
	@cat $@

# Tree report of the base layout at global route, for trials of the whole flow
GRT_TREE_REPORT = $(LAYOUT_HOME)/$(DESIGN).clock_tree.grt.txt
grt-tree-report: $(GRT_TREE_REPORT)
$(GRT_TREE_REPORT): $(RESULTS)/5_1_grt.odb flow/clock_tree_report.tcl
	$(call RUN_TREE_REPORT,$<,global_routing,$@,$(TREE_ACTIVITY)) > $@.log 2>&1
	@cat $@

# The ECO's cells and new nets, close up, from the plan's record
ECO_PICTURE = runs/$(PICTURE_NAME)_eco.png
picture-eco: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_FINAL_DEF) $(ECO_SUMMARY) flow/picture_eco.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_FILE=$(ECO_DIR)/picture_eco.png PICTURE_WIDTH=960 \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" \
	  PICTURE_CLUSTER=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["cluster"])' $(ECO_SUMMARY)) \
	  PICTURE_ECO_CELLS="$$(python3 -c 'import json, sys; s = json.load(open(sys.argv[1])); \
	    print(" ".join("{" + c["eco"] + "}" for c in s["cells"].values()) + " " + " ".join("{" + m[0] + "}" for m in s["moved_pins"]))' $(ECO_SUMMARY))" \
	  PICTURE_ECO_NETS="$$(python3 -c 'import json, sys; print(" ".join("{" + n + "}" for n in json.load(open(sys.argv[1]))["new_nets"].values()))' $(ECO_SUMMARY))" \
	  openroad -no_init -threads $(TOOL_THREADS) -exit flow/picture_eco.tcl
	magick $(ECO_DIR)/picture_eco.png -colors 64 PNG8:$@

# Read-data capture clocks against each macro's clk1, after the tree and on
# the routed design, at the slow and the fast corner
$(CAPTURE_CTS_REPORT): $(RESULTS)/4_cts.odb flow/capture_clock.tcl $(RC_FILE)
	@mkdir -p $(@D)
	$(call RUN_CAPTURE_CHECK,$<,slow,$(SLOW_CAPTURE_LIBS),,$@.slow)
	$(call RUN_CAPTURE_CHECK,$<,fast,$(FAST_CAPTURE_LIBS),,$@.fast)
	cat $@.slow $@.fast > $@
$(CAPTURE_FINAL_REPORT): $(FINAL_DATABASE) flow/capture_clock.tcl
	$(call RUN_CAPTURE_CHECK,$<,slow,$(SLOW_CAPTURE_LIBS),$(MAX_RC_RULES),$@.slow)
	$(call RUN_CAPTURE_CHECK,$<,fast,$(FAST_CAPTURE_LIBS),$(MIN_RC_RULES),$@.fast)
	cat $@.slow $@.fast > $@

# The check must fail on a tree that clocks clk1 straight from the port.
capture-fault: $(RESULTS)/4_cts.odb flow/capture_clock.tcl flow/capture_fault.tcl
	@mkdir -p $(dir $(CAPTURE_FAULT_DATABASE))
	$(call RUN_LAYOUT_SCRIPT,flow/capture_fault.tcl,FAULT_INPUT=$< FAULT_OUTPUT=$(CAPTURE_FAULT_DATABASE))
	@if $(call RUN_CAPTURE_CHECK,$(CAPTURE_FAULT_DATABASE),fast,$(FAST_CAPTURE_LIBS),,$(LAYOUT_HOME)/capture_fault/report.txt) \
	    > $(LAYOUT_HOME)/capture_fault/check.log 2>&1; then \
	  echo "Capture fault: FAIL, the check passed a tree with clk1 on the clock port"; exit 1; \
	fi
	@grep -q "FAIL" $(LAYOUT_HOME)/capture_fault/report.txt
	@echo "Capture fault: the check fails as it should"
	@grep "FAIL" $(LAYOUT_HOME)/capture_fault/report.txt | head -3

# Floorplan and placed design as DEF and netlist, for checks and sign-off
FLOORPLAN_DEF = $(LAYOUT_HOME)/$(DESIGN).floorplan.def
$(FLOORPLAN_DEF): $(RESULTS)/2_4_floorplan_pdn.odb flow/export.tcl
	@mkdir -p $(@D)
	$(call WRITE_VIEWS,$<,$@,)
PLACED_DEF = $(LAYOUT_HOME)/$(DESIGN).placed.def
PLACED_NETLIST = $(LAYOUT_HOME)/$(DESIGN).placed.v
$(PLACED_DEF) $(PLACED_NETLIST) &: $(RESULTS)/3_5_place_dp.odb flow/export.tcl
	@mkdir -p $(@D)
	$(call WRITE_VIEWS,$(RESULTS)/3_5_place_dp.odb,$(PLACED_DEF),$(PLACED_NETLIST))

# Placed timing with the worst paths
PLACED_TIMING = $(LAYOUT_HOME)/$(DESIGN).placed_timing.txt
timing: $(PLACED_TIMING)
$(PLACED_TIMING): $(RESULTS)/3_5_place_dp.odb flow/timing.tcl $(RC_FILE)
	@mkdir -p $(@D)
	$(call RUN_TIMING,$<,$(RESULTS)/3_place.sdc,$@)
	@head -4 $@

# Sign-off from a clean checkout: the layout to GDS, the project's own checks
# and the whole sign-off command, each reported
# The ECO's own checks join them when an ECO layout is judged.
SIGNOFF_STEPS = signoff-capture capture-fault floorplan-final hold-repair-check scan-shift xcheck scan-shift-final xcheck-final \
	base-check $(if $(filter eco,$(LAYOUT)),eco-check eco-check-fault) signoff-run $(if $(filter base,$(VARIANT)),signoff-run-90) \
	rc-correlation stage-margins timing-check-faults
signoff-steps:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "Sign-off step: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "Sign-off step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both layouts are built first, one after the other at the pinned thread
# count, and their sign-off steps then run side by side, each logged in its
# own file, since the long checks of one sign-off run leave cores idle.
SIGNOFF_VARIANTS = base compact
signoff:
	@for variant in $(SIGNOFF_VARIANTS); do \
	  echo "Sign-off: building the $$variant layout"; \
	  $(MAKE) --no-print-directory VARIANT=$$variant signoff-inputs || exit 1; \
	done
	@pids=""; for variant in $(SIGNOFF_VARIANTS); do \
	  echo "Sign-off: steps of the $$variant layout, log in $(BUILD)/signoff_$$variant.log"; \
	  $(MAKE) --no-print-directory VARIANT=$$variant signoff-steps > $(BUILD)/signoff_$$variant.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for variant in $(SIGNOFF_VARIANTS); do \
	  echo "Sign-off of the $$variant layout:"; grep "^Sign-off step\|SIGNOFF \|passed, .* failed" $(BUILD)/signoff_$$variant.log; \
	done; \
	exit $$status
signoff-capture: $(CAPTURE_FINAL_REPORT)
	@cat $<
# SIGNOFF_FLAGS=--release makes the whole run the release run, with its bars.
# The one layout is judged at both speed grades, one whole sign-off after the
# other: signoff-run for the 80 MHz grade (tavira_tr) and signoff-run-90 for
# the 90 MHz grade (tavira_tr_90).
SIGNOFF_INPUTS = $(FINAL_GDS) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_DATABASE) $(FINAL_SYNTH)
signoff-inputs: $(SIGNOFF_INPUTS) $(PLACED_DEF) $(PLACED_NETLIST) $(FLOORPLAN_DEF) $(CAPTURE_CTS_REPORT)
signoff-run: $(SIGNOFF_INPUTS)
	signoff run signoff/$(SIGNOFF_NAME).toml -D layout=$(LAYOUT_DIR) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME)
signoff-run-90: $(SIGNOFF_INPUTS)
	signoff run signoff/$(DESIGN)_90.toml -D layout=$(LAYOUT_DIR) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN)_90

# CI: the sign-off checks of the RTL and bench, the flow through placement
# with its checks, equivalence, early sign-off
CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants
ci:
	@passed=0; failed=0; \
	for step in ci-model ci-signoff estimator-bench estimator-bench-fault ci-flow ci-equivalence ci-early ci-compact scan-shift xcheck \
	    mutant-proof \
	    clip-cases eco-check-fault-fixture macro-gate-bench macro-gate-bench-fault select-check select-check-fault; do \
	  echo "CI step: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "CI step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Reference model tests and the vectors read back against the model
ci-model:
	python3 -m pytest -q model/test_model.py
	python3 model/farrow_design.py --check
	python3 tests/cases/generate.py --check

ci-signoff:
	signoff run signoff/$(DESIGN).toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci

CHECK_INPUTS = --floorplan $(FLOORPLAN_DEF) --config $(LAYOUT_CONFIG) --layout $(VARIANT) --lef $(TECH_LEF) $(CELL_LEF) \
	$(SRAM_LEFS) $(if $(PIN_FILE),--pin-positions $(PIN_FILE)) $(if $(MACRO_FILE),--macro-places $(MACRO_FILE))
ci-flow: $(PLACED_DEF) $(FLOORPLAN_DEF) $(PLACED_TIMING) $(SYNTH_DIR)/cells.txt
	$(CHECK_LAYOUT_LOGS) $(wildcard $(LOGS)/[23]_*.log)
	python3 tests/check_floorplan.py --placed $(PLACED_DEF) $(CHECK_INPUTS)
	python3 tests/test_check_floorplan.py --placed $(PLACED_DEF) $(CHECK_INPUTS) --work $(LAYOUT_HOME)/check_cases

# The compact derivative's recorded macro places and pins, written from its
# floorplan and from its first placement (make VARIANT=compact compact-macros
# compact-pins), each a file that every later layout is held to
compact-macros: $(FLOORPLAN_DEF) flow/macro_places.py
	python3 flow/macro_places.py --def $(FLOORPLAN_DEF) --title "the compact derivative's floorplan" \
	  --output flow/compact_macros.txt
compact-pins: $(PLACED_DEF) flow/pin_positions.py
	python3 flow/pin_positions.py --def $(PLACED_DEF) --title "the compact derivative's first placement" \
	  --output flow/compact_pins.txt

# The same check on the final DEF as well: keep-out, macros and pins, with
# its bad final layouts
floorplan-final: $(PLACED_DEF) $(FLOORPLAN_DEF) $(FINAL_DEF)
	python3 tests/check_floorplan.py --placed $(PLACED_DEF) --final $(FINAL_DEF) $(CHECK_INPUTS)
	python3 tests/test_check_floorplan.py --placed $(PLACED_DEF) --final $(FINAL_DEF) $(CHECK_INPUTS) \
	  --work $(LAYOUT_HOME)/check_cases_final

# Every hold repair of the layout ran with the hold-fix list free and every
# setup repair with its delay cells barred, and the check fails on bad logs
HOLD_REPAIR_LOGS = --log cts=$(LOGS)/4_1_cts.log --log grt=$(LOGS)/5_1_grt.log
hold-repair-check: $(RESULTS)/5_1_grt.odb platform/platform.mk tests/check_hold_repair.py tests/test_check_hold_repair.py
	python3 tests/test_check_hold_repair.py --platform platform/platform.mk $(HOLD_REPAIR_LOGS) \
	  --work $(LAYOUT_HOME)/hold_repair_cases

ci-equivalence: $(PLACED_NETLIST) $(SYNTH_DIR)/$(DESIGN).v
	$(RUN_EQUIVALENCE)

# Early sign-off of the placed layout at each configuration that judges it,
# side by side since each spends most of its time on one core
EARLY_CONFIGS = $(if $(filter compact,$(VARIANT)),$(SIGNOFF_NAME),$(DESIGN) $(DESIGN)_90)
ci-early: $(PLACED_DEF)
	@echo "Early sign-off of $(EARLY_CONFIGS), logs in $(LAYOUT_HOME)/early_*.log"
	@pids=""; for config in $(EARLY_CONFIGS); do \
	  signoff run signoff/$$config.toml --early $(PLACED_DEF) --out $(LAYOUT_HOME)/early_$$config \
	    > $(LAYOUT_HOME)/early_$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for config in $(EARLY_CONFIGS); do cat $(LAYOUT_HOME)/early_$$config.log; done; \
	exit $$status

# The compact derivative's flow through placement with its checks and its
# early sign-off
ci-compact:
	$(MAKE) --no-print-directory VARIANT=compact ci-flow ci-early

# Layout picture
PICTURE = runs/$(PICTURE_NAME)_placed.png
picture: $(PICTURE)
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(LAYOUT_HOME)/picture.png PICTURE_WIDTH=640 \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" openroad -no_init -exit flow/picture.tcl
	magick $(LAYOUT_HOME)/picture.png -colors 32 PNG8:$@

# Routed picture with the macros, logic cells, supply straps, pins and
# keep-out, from the final DEF with the keep-out's obstructions
ROUTED_PICTURE = runs/$(PICTURE_NAME)_routed.png
picture-routed: $(ROUTED_PICTURE)
$(ROUTED_PICTURE): $(FINAL_DEF) flow/picture_layout.tcl
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(LAYOUT_DIR)/picture_routed.png PICTURE_WIDTH=960 \
	  PICTURE_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)" openroad -no_init -threads $(TOOL_THREADS) -exit flow/picture_layout.tcl
	magick $(LAYOUT_DIR)/picture_routed.png -colors 32 PNG8:$@

# Clock tree picture with every tree cell coloured by its level and joined to
# its driver, over the die, macros and registers of the final layout
CLOCK_PICTURE = runs/$(PICTURE_NAME)_clock.png
.PHONY: picture-clock
picture-clock: $(CLOCK_PICTURE)
$(CLOCK_PICTURE): $(FINAL_DEF) $(CLOCK_TREE_REPORT) $(SRAM_LEFS) flow/picture_clock.py
	python3 flow/picture_clock.py --def $(FINAL_DEF) --lef $(SRAM_LEFS) --tree $(CLOCK_TREE_REPORT) \
	  --output $@ --title "$(SIGNOFF_NAME), $(LAYOUT) layout"

# Global route congestion picture, from the router's guides over the tracks
# of met1 to met4, with the router's own overflow ringed
CONGESTION_PICTURE = runs/$(PICTURE_NAME)_congestion.png
CONGESTION_DIR = $(LAYOUT_HOME)/congestion
picture-congestion: $(CONGESTION_PICTURE)
$(CONGESTION_PICTURE): $(RESULTS)/5_1_grt.odb flow/global_route.tcl flow/padding.tcl \
		flow/picture_congestion.tcl flow/picture_congestion.py
	@mkdir -p $(CONGESTION_DIR)
	$(call RUN_LAYOUT_SCRIPT,flow/picture_congestion.tcl,FLOW_DIR=$(CURDIR)/flow PICTURE_DATABASE=$(RESULTS)/5_1_grt.odb \
	  PICTURE_REPORT=$(CONGESTION_DIR)/congestion.rpt PICTURE_ROUTES=$(CONGESTION_DIR)/routes.txt) 2>&1 \
	  | tee $(CONGESTION_DIR)/route.log
	python3 flow/picture_congestion.py --routes $(CONGESTION_DIR)/routes.txt --report $(CONGESTION_DIR)/congestion.rpt \
	  --log $(CONGESTION_DIR)/route.log --output $@ --title "$(PICTURE_NAME)"

clean-flow:
	rm -rf $(BUILD_FLOW)/results $(BUILD_FLOW)/logs $(BUILD_FLOW)/reports $(BUILD_FLOW)/objects $(STAMPS)

# Netlist checks of the project, which name the views above
include tests/tests.mk

# RC correlation and stage margins, on the sign-off run's extraction
include tests/timing.mk

# The slope estimator against release 1.1's, with its bad copies
include tests/estimator/estimator.mk

# The SRAM wrappers' clock gates, with their bad copies
include tests/macro_gate/macro_gate.mk

# The block bench on the rate clipped scenarios and on the cases
include tests/cases/cases.mk

# The metal-only ECO against its base, and the table of spare cells
ECO_BASE_DEF = $(BASE_FINAL_DEF)
ECO_BASE_GDS = $(BASE_FINAL_GDS)
ECO_DEF = $(ECO_FINAL_DEF)
ECO_GDS = $(ECO_FINAL_GDS)
SPARE_TABLE = $(if $(filter compact,$(VARIANT)),runs/compact_spare_cells.rst,runs/spare_cells.rst)
include tests/eco.mk
eco-check eco-check-fault: $(BASE_FINAL_DEF) $(BASE_FINAL_GDS) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
spare-table: $(BASE_FINAL_DEF) $(if $(filter eco,$(LAYOUT)),$(ECO_FINAL_DEF))

# Hand-off views for chip integration
include tools/handoff.mk
