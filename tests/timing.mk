# Timing checks of the platform set-up: RC correlation and stage margins

# The project's timing checks run at CORE_PERIOD, so on the base layout they
# read the extraction and report of the 90 MHz grade's sign-off run, and on
# the compact derivative those of its own run at 80 MHz.
ifeq ($(VARIANT),compact)
TIMING_CHECK_DIR = $(LAYOUT_HOME)/rcfit
SIGNOFF_OUT = $(BUILD)/signoff/$(SIGNOFF_NAME)
else
TIMING_CHECK_DIR = $(BUILD)/rcfit
SIGNOFF_OUT = $(BUILD)/signoff/$(DESIGN)_90
endif
EXTRACTED_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
EXTRACTED_SPEF = $(EXTRACTED_SPEF_DIR)/ss_100C_1v60.spef
SIGNOFF_REPORT = $(SIGNOFF_OUT)/report.json
WORST_ENDPOINTS = 500
RC_CORRELATION_LIMITS = --endpoints $(WORST_ENDPOINTS) --period-ns $(CORE_PERIOD) --worst-percent 4 --median-percent 1
STAGE_REPORTS = $(foreach stage,synthesis placement clock_tree global_route,$(TIMING_CHECK_DIR)/$(stage).tsv)

.PHONY: rc-correlation stage-margins timing-check-faults rc-correlation-fault stage-margins-fault rc-fit worst-paths trial-paths

# Setup slack of each endpoint at a stage: stage, database, RC table, report
STAGE_SLACK = $(call RUN_LAYOUT_SCRIPT,tests/endpoint_slack.tcl,SLACK_STAGE=$(1) SLACK_DATABASE=$(2) SLACK_RC=$(3) \
	SLACK_REPORT=$(4) SLACK_SDC=$(SDC) SLACK_SLOW_LIBS="$(SLOW_CAPTURE_LIBS)" SLACK_FAST_LIBS="$(FAST_CAPTURE_LIBS)" \
	SLACK_SPEF=$(EXTRACTED_SPEF) SLACK_PATH_NETS=$(WORST_ENDPOINTS))

# Sign-off's extraction and report come from make signoff-run.
$(EXTRACTED_SPEF) $(SIGNOFF_REPORT):
	@echo "Timing checks: $@ missing, so the check cannot run (make signoff-run writes it)"; exit 1

$(TIMING_CHECK_DIR)/synthesis.tsv: $(RESULTS)/1_synth.odb tests/endpoint_slack.tcl $(SDC)
	@mkdir -p $(@D)
	$(call STAGE_SLACK,synthesis,$<,$(RC_FILE),$@)
$(TIMING_CHECK_DIR)/placement.tsv: $(RESULTS)/3_5_place_dp.odb tests/endpoint_slack.tcl $(SDC) $(RC_FILE)
	@mkdir -p $(@D)
	$(call STAGE_SLACK,placement,$<,$(RC_FILE),$@)
$(TIMING_CHECK_DIR)/clock_tree.tsv: $(RESULTS)/4_cts.odb tests/endpoint_slack.tcl $(SDC) $(RC_FILE)
	@mkdir -p $(@D)
	$(call STAGE_SLACK,clock_tree,$<,$(RC_FILE),$@)
$(TIMING_CHECK_DIR)/global_route.tsv: $(RESULTS)/5_1_grt.odb tests/endpoint_slack.tcl $(SDC) $(RC_FILE)
	@mkdir -p $(@D)
	$(call STAGE_SLACK,global_route,$<,$(RC_FILE),$@)
$(TIMING_CHECK_DIR)/extracted.tsv: $(FINAL_DATABASE) tests/endpoint_slack.tcl $(SDC) $(EXTRACTED_SPEF)
	@mkdir -p $(@D)
	$(call STAGE_SLACK,extracted,$<,$(RC_FILE),$@)

# Slack after global route against extracted slack on the worst endpoints
# On the ECO layout the endpoints of the ECO's registers are left out, since
# the global route of the base knew only the logic before the change.
RC_CORRELATION_EXCLUDE_eco = $$(python3 -c 'import json, sys; s = json.load(open(sys.argv[1])); \
	pins = [s["cells"]["flop_0"]["eco"] + "/D", s["cells"]["flop_0"]["eco"] + "/SCD"] + [m[0] + "/" + m[1] for m in s["moved_pins"]]; \
	print(" ".join(pins))' $(ECO_SUMMARY))
rc-correlation: $(TIMING_CHECK_DIR)/global_route.tsv $(TIMING_CHECK_DIR)/extracted.tsv tests/rc_correlation.py
	python3 tests/rc_correlation.py --estimate $(TIMING_CHECK_DIR)/global_route.tsv \
	  --extracted $(TIMING_CHECK_DIR)/extracted.tsv $(RC_CORRELATION_LIMITS) \
	  $(if $(RC_CORRELATION_EXCLUDE_$(LAYOUT)),--exclude $(RC_CORRELATION_EXCLUDE_$(LAYOUT)))

# Sign-off's routed and extracted worst slack against each stage's less its margin
stage-margins: $(STAGE_REPORTS) $(TIMING_CHECK_DIR)/extracted.tsv $(SIGNOFF_REPORT) tests/stage_margins.py platform/margins.tcl
	python3 tests/stage_margins.py --margins platform/margins.tcl --signoff-report $(SIGNOFF_REPORT) \
	  $(foreach stage,synthesis placement clock_tree global_route,--stage $(stage)=$(TIMING_CHECK_DIR)/$(stage).tsv) \
	  --extracted $(TIMING_CHECK_DIR)/extracted.tsv

# Both checks must fail on a bad input: an RC table with half as much
# capacitance again, margins below zero, and a missing report.
FAULT_DIR = $(TIMING_CHECK_DIR)/fault
timing-check-faults: rc-correlation-fault stage-margins-fault

rc-correlation-fault: $(RESULTS)/5_1_grt.odb $(TIMING_CHECK_DIR)/extracted.tsv tests/rc_correlation.py
	python3 tests/rc_correlation.py --scale-table $(RC_FILE) $(FAULT_DIR)/rc_scaled.tcl 1.5
	$(call STAGE_SLACK,global_route,$<,$(FAULT_DIR)/rc_scaled.tcl,$(FAULT_DIR)/global_route.tsv)
	@if python3 tests/rc_correlation.py --estimate $(FAULT_DIR)/global_route.tsv \
	    --extracted $(TIMING_CHECK_DIR)/extracted.tsv $(RC_CORRELATION_LIMITS) \
	    $(if $(RC_CORRELATION_EXCLUDE_$(LAYOUT)),--exclude $(RC_CORRELATION_EXCLUDE_$(LAYOUT))) \
	    > $(FAULT_DIR)/scaled.log; then \
	  echo "RC correlation fault: FAIL, the check passed a table with 1.5 times the capacitance"; exit 1; \
	fi
	@cat $(FAULT_DIR)/scaled.log
	@grep -q "over 0.500 ns\|median difference .* limit" $(FAULT_DIR)/scaled.log || \
	  { echo "RC correlation fault: FAIL, the check failed the scaled table for another reason"; exit 1; }
	@if python3 tests/rc_correlation.py --estimate $(FAULT_DIR)/absent.tsv \
	    --extracted $(TIMING_CHECK_DIR)/extracted.tsv $(RC_CORRELATION_LIMITS); then \
	  echo "RC correlation fault: FAIL, the check passed without its global-route report"; exit 1; \
	fi
	@echo "RC correlation fault: the check fails as it should"

stage-margins-fault: $(STAGE_REPORTS) $(SIGNOFF_REPORT) tests/stage_margins.py
	@mkdir -p $(FAULT_DIR)
	echo "set stage_margin_ns [dict create synthesis -1.0 placement -1.0 clock_tree -1.0 global_route -1.0]" \
	  > $(FAULT_DIR)/margins.tcl
	@if python3 tests/stage_margins.py --margins $(FAULT_DIR)/margins.tcl --signoff-report $(SIGNOFF_REPORT) \
	    $(foreach stage,synthesis placement clock_tree global_route,--stage $(stage)=$(TIMING_CHECK_DIR)/$(stage).tsv); then \
	  echo "Stage margins fault: FAIL, the check passed margins of -1 ns"; exit 1; \
	fi
	@if python3 tests/stage_margins.py --margins platform/margins.tcl --signoff-report $(FAULT_DIR)/absent.json \
	    $(foreach stage,synthesis placement clock_tree global_route,--stage $(stage)=$(TIMING_CHECK_DIR)/$(stage).tsv); then \
	  echo "Stage margins fault: FAIL, the check passed without the sign-off report"; exit 1; \
	fi
	@echo "Stage margins fault: the check fails as it should"

# Fit of the RC table to sign-off's extraction of this block: the estimate's
# wire lengths on the global routes, then the fit, which rewrites
# platform/rc_fit.json and platform/rc_table.tcl.
rc-fit: $(RESULTS)/5_1_grt.odb $(TIMING_CHECK_DIR)/extracted.tsv platform/net_lengths.tcl platform/make_platform.py
	$(call RUN_LAYOUT_SCRIPT,platform/net_lengths.tcl,LENGTHS_DATABASE=$< LENGTHS_SDC=$(SDC) \
	  LENGTHS_SLOW_LIBS="$(SLOW_CAPTURE_LIBS)" LENGTHS_FAST_LIBS="$(FAST_CAPTURE_LIBS)" LENGTHS_OUTPUT=$(TIMING_CHECK_DIR)/lengths)
	python3 platform/make_platform.py --fit --lengths $(TIMING_CHECK_DIR)/lengths --extracted $(EXTRACTED_SPEF_DIR) \
	  --slack $(TIMING_CHECK_DIR)/extracted.tsv
	rm -f $(TIMING_CHECK_DIR)/lengths/*_fast.spef

# The worst setup paths of the final layout in full, on sign-off's
# extraction at the slow corner
WORST_PATHS = $(TIMING_CHECK_DIR)/worst_paths.txt
worst-paths: $(WORST_PATHS)
$(WORST_PATHS): $(FINAL_DATABASE) tests/worst_paths.tcl $(SDC) $(EXTRACTED_SPEF)
	@mkdir -p $(@D)
	$(call RUN_LAYOUT_SCRIPT,tests/worst_paths.tcl,PATHS_DATABASE=$< PATHS_SDC=$(SDC) PATHS_SPEF=$(EXTRACTED_SPEF) \
	  PATHS_LIBS="$(SLOW_CAPTURE_LIBS)" PATHS_COUNT=10 PATHS_REPORT=$@)

# The same on a trial's global-routed database, with the global routes'
# estimate of the wires: make trial-paths TRIAL=NAME (base for the base layout)
TRIAL_PATHS_DATABASE = $(BUILD_FLOW)/results/sky130hd/$(DESIGN)/$(TRIAL)/5_1_grt.odb
TRIAL_PATHS = $(BUILD)/trials/$(TRIAL)/worst_paths.txt
trial-paths: $(TRIAL_PATHS_DATABASE) tests/worst_paths.tcl $(SDC) $(RC_FILE)
	@mkdir -p $(dir $(TRIAL_PATHS))
	$(call RUN_LAYOUT_SCRIPT,tests/worst_paths.tcl,PATHS_DATABASE=$< PATHS_SDC=$(SDC) PATHS_SPEF=global_route \
	  PATHS_RC=$(RC_FILE) PATHS_LIBS="$(SLOW_CAPTURE_LIBS)" PATHS_COUNT=$(TRIAL_PATHS_COUNT) \
	  PATHS_REPORT=$(TRIAL_PATHS)) > $(TRIAL_PATHS).log 2>&1
	python3 scripts/worst_paths_table.py --report $(TRIAL_PATHS) --period $(CORE_PERIOD) --count $(TRIAL_PATHS_COUNT) \
	  --detail --title "Worst setup paths of trial $(TRIAL) at global route" --output $(basename $(TRIAL_PATHS)).rst
	@cat $(basename $(TRIAL_PATHS)).rst
TRIAL_PATHS_COUNT = 20

# Setup and hold of the metal-only ECO's endpoints, one session for each mode
# and corner, on the sign-off extraction of the ECO layout
ECO_PATHS = $(ECO_DIR)/eco_paths.txt
ECO_PATH_ENDPOINTS = $$(python3 -c 'import json, sys; s = json.load(open(sys.argv[1])); \
	pins = [s["cells"]["flop_0"]["eco"] + "/D", s["cells"]["flop_0"]["eco"] + "/SCD"] + [m[0] + "/" + m[1] for m in s["moved_pins"]]; \
	print(" ".join("{" + p.replace("[", "\\[").replace("]", "\\]") + "}" for p in pins))' $(ECO_SUMMARY))
eco-paths: $(ECO_PATHS)
$(ECO_PATHS): $(ECO_RESULTS)/6_final.odb $(ECO_SUMMARY) tests/eco_paths.tcl constraints/func.sdc constraints/shift.sdc \
		$(EXTRACTED_SPEF_DIR)/ss_100C_1v60.spef $(EXTRACTED_SPEF_DIR)/ff_n40C_1v95.spef
	rm -f $@.*
	for mode in func shift; do \
	  $(call RUN_LAYOUT_SCRIPT,tests/eco_paths.tcl,PATHS_DATABASE=$< PATHS_SDC=constraints/$$mode.sdc PATHS_MODE=$$mode \
	    PATHS_CORNER=ss_100C_1v60 PATHS_LIBS="$(SLOW_CAPTURE_LIBS)" PATHS_SPEF=$(EXTRACTED_SPEF_DIR)/ss_100C_1v60.spef \
	    PATHS_ENDPOINTS="$(ECO_PATH_ENDPOINTS)" PATHS_REPORT=$@.$$mode.slow) || exit 1; \
	  $(call RUN_LAYOUT_SCRIPT,tests/eco_paths.tcl,PATHS_DATABASE=$< PATHS_SDC=constraints/$$mode.sdc PATHS_MODE=$$mode \
	    PATHS_CORNER=ff_n40C_1v95 PATHS_LIBS="$(FAST_CAPTURE_LIBS)" PATHS_SPEF=$(EXTRACTED_SPEF_DIR)/ff_n40C_1v95.spef \
	    PATHS_ENDPOINTS="$(ECO_PATH_ENDPOINTS)" PATHS_REPORT=$@.$$mode.fast) || exit 1; \
	done
	cat $@.func.slow $@.func.fast $@.shift.slow $@.shift.fast > $@
	@cat $@
