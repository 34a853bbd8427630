# Hand-off views of the block for chip integration

# Prerequisites are expanded as this file is read, so it comes after the
# flow's own variables.
ifeq ($(FINAL_GDS),)
$(error tools/handoff.mk must be included after the flow sets FINAL_GDS)
endif

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_VIEWS = $(HANDOFF_DIR)/views
HANDOFF_THREADS ?= $(TOOL_THREADS)

# Inputs: the final routed database of the layout that LAYOUT selects, the
# DEF of it that sign-off reads (which keeps the keep-out's routing
# obstructions), the GDS, and the sign-off run on that DEF
HANDOFF_DATABASE ?= $(FINAL_DATABASE)
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Speed grades, each with its sign-off configuration and limits. The first
# grade's timing models are the views.
HANDOFF_GRADES = $(DESIGN) $(DESIGN)_90

# Both grades' sign-off runs extract the same DEF with the same rules, and
# their SPEF differ in the *DATE line alone. The views take the parasitics
# of the first grade's run, whose report the check needs in any case, and
# the check holds the other grade's report to the same DEF.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(firstword $(HANDOFF_GRADES))
HANDOFF_SIGNOFF_REPORTS = $(HANDOFF_SIGNOFF)/report.json \
	$(foreach grade,$(wordlist 2,$(words $(HANDOFF_GRADES)),$(HANDOFF_GRADES)),$(BUILD)/signoff/$(grade)/report.json)

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/lib/$(DESIGN)_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/spef/$(DESIGN)_$(corner).spef)
HANDOFF_SDC = $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_VIEWS)/sdc/$(grade)/func.sdc $(HANDOFF_VIEWS)/sdc/$(grade)/shift.sdc)
HANDOFF_MODELS = $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/models/$(grade)/$(DESIGN)_$(corner).lib))
HANDOFF_PLATFORM_FILES = dont_use.txt cts_cells.txt hold_cells.txt tap_fill_decap.txt rc_table.tcl rc_fit.json \
	margins.tcl platform.mk make_platform.py net_lengths.tcl
HANDOFF_PLATFORM = $(foreach file,$(HANDOFF_PLATFORM_FILES),$(HANDOFF_VIEWS)/platform/$(file))
HANDOFF_CHAINS = $(HANDOFF_VIEWS)/scan/$(DESIGN)_chains.txt
HANDOFF_ALL = $(HANDOFF_VIEWS)/gds/$(DESIGN).gds $(HANDOFF_VIEWS)/lef/$(DESIGN).lef \
	$(HANDOFF_VIEWS)/netlist/$(DESIGN).v $(HANDOFF_CHAINS) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
	$(HANDOFF_PLATFORM)
HANDOFF_CHECK = python3 tests/check_handoff.py --rtl rtl/$(DESIGN).sv --def $(HANDOFF_DEF) --config flow/config.mk \
	--corners $(HANDOFF_CORNERS) --source-gds $(HANDOFF_GDS) --signoff-report $(HANDOFF_SIGNOFF_REPORTS) \
	--grade-limits $(foreach grade,$(HANDOFF_GRADES),signoff/$(grade).limits.toml) --grade-models $(HANDOFF_DIR)/models

.PHONY: handoff handoff-views handoff-fault

handoff-views: $(HANDOFF_VIEWS)/MANIFEST

# Build the views, then hold them to each other, to the RTL and to the
# keep-out corner.
handoff: $(HANDOFF_VIEWS)/MANIFEST $(HANDOFF_MODELS)
	$(HANDOFF_CHECK) --views $(HANDOFF_VIEWS)

# The signed-off GDS, already shaped to the block's footprint by make final
$(HANDOFF_VIEWS)/gds/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract with the block's own obstructions, and the routed netlist
$(HANDOFF_VIEWS)/lef/$(DESIGN).lef $(HANDOFF_VIEWS)/netlist/$(DESIGN).v &: $(HANDOFF_DATABASE) $(HANDOFF_DEF) \
		flow/handoff_abstract.tcl flow/footprint.py
	@mkdir -p $(HANDOFF_VIEWS)/lef $(HANDOFF_VIEWS)/netlist
	env HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_LEF=$(HANDOFF_DIR)/abstract.lef \
	  HANDOFF_NETLIST=$(HANDOFF_VIEWS)/netlist/$(DESIGN).v \
	  $(LAYOUT_EXE) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_abstract.tcl > $(HANDOFF_DIR)/abstract.log 2>&1
	python3 flow/footprint.py --def $(HANDOFF_DEF) --abstract $(HANDOFF_DIR)/abstract.lef \
	  --output $(HANDOFF_VIEWS)/lef/$(DESIGN).lef

# Scan chains in shift order, traced from the netlist view
$(HANDOFF_CHAINS): $(HANDOFF_VIEWS)/netlist/$(DESIGN).v tests/scan_shift/scan_shift.py
	@mkdir -p $(@D)
	python3 tests/scan_shift/scan_shift.py --netlist $< --write-chains $@

# The model counts an input's driving cell into every arc from it, the clock
# ports' too, so the models are written from each grade's functional view
# without its set_driving_cell lines.
$(HANDOFF_DIR)/models/%/func_model.sdc: $(HANDOFF_VIEWS)/sdc/%/func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -q set_driving_cell $@

# One session a grade and corner with only that corner's libraries, because
# with several corners loaded the fast view takes the slow clock-to-output.
# The SRAMs have a typical view alone, which every corner uses. CORE_PERIOD
# is taken out of the session, so that a view that still reads it stops.
define HANDOFF_MODEL_RULE
$(HANDOFF_DIR)/models/$(1)/$(DESIGN)_%.lib: $(HANDOFF_DATABASE) $(HANDOFF_SIGNOFF)/parasitics/%.spef \
		$(HANDOFF_DIR)/models/$(1)/func_model.sdc flow/handoff_timing.tcl $(SRAM_LIBS)
	env -u CORE_PERIOD HANDOFF_CORNER=$$* HANDOFF_LIBS="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$*.lib $(SRAM_LIBS)" \
	  HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$$*.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/models/$(1)/func_model.sdc HANDOFF_LIBERTY=$$@ \
	  $(LAYOUT_EXE) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_timing.tcl \
	  > $(HANDOFF_DIR)/models/$(1)/timing_$$*.log 2>&1
	@echo "Hand-off: $(1) $$* model"; grep "^Hand-off\|^worst" $(HANDOFF_DIR)/models/$(1)/timing_$$*.log
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call HANDOFF_MODEL_RULE,$(grade))))

# The grades' models have been the same to the byte, so one set is shipped,
# and the check compares every grade's model with it.
$(HANDOFF_VIEWS)/lib/%.lib: $(HANDOFF_DIR)/models/$(firstword $(HANDOFF_GRADES))/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Sign-off's own extraction
$(HANDOFF_VIEWS)/spef/$(DESIGN)_%.spef: $(HANDOFF_SIGNOFF)/parasitics/%.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_SIGNOFF)/parasitics/%.spef:
	@echo "Hand-off: $@ missing, so the views cannot be built (sign-off's parasitics check on $(HANDOFF_DEF) writes it)"
	@exit 1

# Constraints of each grade and mode, with the grade's core period written in
# from its sign-off configuration
$(HANDOFF_VIEWS)/sdc/%/func.sdc: signoff/%.toml constraints/func.sdc flow/grade_sdc.py
	python3 flow/grade_sdc.py --config $< --mode func --output $@
$(HANDOFF_VIEWS)/sdc/%/shift.sdc: signoff/%.toml constraints/shift.sdc flow/grade_sdc.py
	python3 flow/grade_sdc.py --config $< --mode shift --output $@

# Platform set-up, with its generator and the record of the RC fit, so that
# the next block can fit the table again
$(HANDOFF_VIEWS)/platform/%: platform/%
	@mkdir -p $(@D)
	cp $< $@

# Checksums of every view, after removing any file that no rule writes, such
# as the single-grade SDC of earlier views
$(HANDOFF_VIEWS)/MANIFEST: $(HANDOFF_ALL)
	cd $(HANDOFF_VIEWS) && find . -type f ! -name MANIFEST | LC_ALL=C sort > $(abspath $(HANDOFF_DIR))/found.txt
	printf '%s\n' $(patsubst $(HANDOFF_VIEWS)/%,./%,$(HANDOFF_ALL)) | LC_ALL=C sort > $(HANDOFF_DIR)/written.txt
	@LC_ALL=C comm -23 $(HANDOFF_DIR)/found.txt $(HANDOFF_DIR)/written.txt | while read -r file; do \
	  echo "Hand-off: removed $$file, which no rule writes"; rm $(HANDOFF_VIEWS)/$$file; done
	cd $(HANDOFF_VIEWS) && find . -type f ! -name MANIFEST | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@echo "Hand-off: $$(wc -l < $@) views in $(HANDOFF_VIEWS)"

# Fault cases: the check must fail on views with one bad file, with the
# manifest written again so that the file's content alone is at fault. Each
# case gives the file, the command that writes the bad copy from $good to
# $bad, the failure that the check must report, and what the bad copy is.
HANDOFF_FAULT = $(HANDOFF_DIR)/fault
HANDOFF_FAULT_CASES = pin keepout-obs keepout-pin keepout-gds corner chains grade-model sdc-period sdc-fft \
	sdc-demapper sdc-scan sdc-max-delay sdc-environment shift-clock shift-max-delay stale-sdc
handoff-fault: $(addprefix handoff-fault-,$(HANDOFF_FAULT_CASES))

handoff-fault-pin: FAULT_VIEW = lef/$(DESIGN).lef
handoff-fault-pin: FAULT_WRITE = sed '/^  PIN dm_valid$$/,/^  END dm_valid$$/d' $$good > $$bad
handoff-fault-pin: FAULT_REPORT = LEF: every RTL port present, missing dm_valid
handoff-fault-pin: FAULT_CASE = a LEF without dm_valid

handoff-fault-keepout-obs: FAULT_VIEW = lef/$(DESIGN).lef
handoff-fault-keepout-obs: FAULT_WRITE = awk '/^  SIZE/ { x = $$2; y = $$4 } \
	/^  END$$/ && obs { print "    LAYER via2 ;"; print "     RECT  " x - 10 " " y - 10 " " x " " y " ;" } \
	/^  OBS$$/ { obs = 1 } { print }' $$good > $$bad
handoff-fault-keepout-obs: FAULT_REPORT = LEF: no OBS or pin shape in the keep-out corner.*OBS on via2
handoff-fault-keepout-obs: FAULT_CASE = a LEF with a via2 obstruction in the keep-out corner

handoff-fault-keepout-pin: FAULT_VIEW = lef/$(DESIGN).lef
handoff-fault-keepout-pin: FAULT_WRITE = awk '/^  SIZE/ { x = $$2; y = $$4 } \
	/^  END VDD$$/ { print "    PORT"; print "      LAYER met5 ;"; \
	print "        RECT  " x - 10 " " y - 10 " " x " " y " ;"; print "    END" } { print }' $$good > $$bad
handoff-fault-keepout-pin: FAULT_REPORT = LEF: no OBS or pin shape in the keep-out corner.*pin VDD on met5
handoff-fault-keepout-pin: FAULT_CASE = a LEF with a VDD pin shape in the keep-out corner

handoff-fault-keepout-gds: FAULT_VIEW = gds/$(DESIGN).gds
handoff-fault-keepout-gds: FAULT_WRITE = python3 tests/check_handoff.py --write-bad-gds $$good $$bad
handoff-fault-keepout-gds: FAULT_REPORT = GDS: no shape in the keep-out corner
handoff-fault-keepout-gds: FAULT_CASE = a GDS with a standard cell placed in the keep-out corner

handoff-fault-corner: FAULT_VIEW = lib/$(DESIGN)_ff_n40C_1v95.lib
handoff-fault-corner: FAULT_WRITE = sed 's/$(DESIGN)_ss_100C_1v60/$(DESIGN)_ff_n40C_1v95/; \
	s/nom_temperature : 100.0/nom_temperature : -40.0/; s/nom_voltage : 1.60/nom_voltage : 1.95/' \
	$(HANDOFF_VIEWS)/lib/$(DESIGN)_ss_100C_1v60.lib > $$bad
handoff-fault-corner: FAULT_REPORT = Liberty: ff_n40C_1v95 clock-to-output
handoff-fault-corner: FAULT_CASE = a fast view with the slow clock-to-output

handoff-fault-chains: FAULT_VIEW = scan/$(DESIGN)_chains.txt
handoff-fault-chains: FAULT_WRITE = awk '/^chain / { chain = $$2 } \
	chain == 1 && !/^chain / && !swapped { if (held == "") { held = $$0; next } print; print held; swapped = 1; next } \
	{ print }' $$good > $$bad
handoff-fault-chains: FAULT_REPORT = Scan: the description differs from the netlist, chain 1 flop 1 is
handoff-fault-chains: FAULT_CASE = a chain description with the first two flops of chain 1 swapped

handoff-fault-grade-model: FAULT_VIEW = lib/$(DESIGN)_tt_025C_1v80.lib
handoff-fault-grade-model: FAULT_WRITE = sed '/timing_type : minimum_period;/,/values/ s/values("[^"]*")/values("11.111")/' \
	$$good > $$bad
handoff-fault-grade-model: FAULT_REPORT = Liberty tt_025C_1v80: one model serves the grades
handoff-fault-grade-model: FAULT_CASE = a typical view whose minimum periods differ from the grades' models

handoff-fault-sdc-period: FAULT_VIEW = sdc/$(DESIGN)_90/func.sdc
handoff-fault-sdc-period: FAULT_WRITE = sed 's/^set core_period 11.111$$/set core_period 12.5/' $$good > $$bad
handoff-fault-sdc-period: FAULT_REPORT = SDC $(DESIGN)_90 func: core_clk at 11.111 ns.*but core_clk at 12.5 ns
handoff-fault-sdc-period: FAULT_CASE = a 90 MHz functional SDC with the 80 MHz period

handoff-fault-sdc-fft: FAULT_VIEW = sdc/$(DESIGN)_90/func.sdc
handoff-fault-sdc-fft: FAULT_WRITE = sed 's/^set fft_budget .*/set fft_budget 5.0/' $$good > $$bad
handoff-fault-sdc-fft: FAULT_REPORT = SDC $(DESIGN)_90 func: FFT link budgets 4.444 ns.*at 5 ns
handoff-fault-sdc-fft: FAULT_CASE = a 90 MHz functional SDC with the FFT link at 5.0 ns

handoff-fault-sdc-demapper: FAULT_VIEW = sdc/$(DESIGN)_90/func.sdc
handoff-fault-sdc-demapper: FAULT_WRITE = sed 's/^set dm_budget .*/set dm_budget 6.25/' $$good > $$bad
handoff-fault-sdc-demapper: FAULT_REPORT = SDC $(DESIGN)_90 func: demapper link budgets 5.556 ns.*at 6.25 ns
handoff-fault-sdc-demapper: FAULT_CASE = a 90 MHz functional SDC with the demapper link at 6.25 ns

handoff-fault-sdc-scan: FAULT_VIEW = sdc/$(DESIGN)_90/func.sdc
handoff-fault-sdc-scan: FAULT_WRITE = sed 's/^set core_scan_budget .*/set core_scan_budget 5.0/' $$good > $$bad
handoff-fault-sdc-scan: FAULT_REPORT = SDC $(DESIGN)_90 func: core scan port budgets 4.444 ns.*at 5 ns
handoff-fault-sdc-scan: FAULT_CASE = a 90 MHz functional SDC with the core scan ports at 5.0 ns

handoff-fault-sdc-max-delay: FAULT_VIEW = sdc/$(DESIGN)_90/func.sdc
handoff-fault-sdc-max-delay: FAULT_WRITE = sed 's/^set_max_delay $$core_period \(.*reset_ports\)$$/set_max_delay 12.5 \1/' \
	$$good > $$bad
handoff-fault-sdc-max-delay: FAULT_REPORT = SDC $(DESIGN)_90 func: every set_max_delay at 11.111 ns.*but at 12.5 ns
handoff-fault-sdc-max-delay: FAULT_CASE = a 90 MHz functional SDC that bounds the resets at 12.5 ns

handoff-fault-sdc-environment: FAULT_VIEW = sdc/$(DESIGN)_90/func.sdc
handoff-fault-sdc-environment: FAULT_WRITE = cp constraints/func.sdc $$bad
handoff-fault-sdc-environment: FAULT_REPORT = SDC $(DESIGN)_90 func: reads nothing from the environment
handoff-fault-sdc-environment: FAULT_CASE = a 90 MHz functional SDC that reads CORE_PERIOD

handoff-fault-shift-clock: FAULT_VIEW = sdc/$(DESIGN)_90/shift.sdc
handoff-fault-shift-clock: FAULT_WRITE = sed 's/^create_clock -name core_clk -period 50.0 /create_clock -name core_clk -period $$core_period /' \
	$$good > $$bad
handoff-fault-shift-clock: FAULT_REPORT = SDC $(DESIGN)_90 shift: .* at 50 ns.*but core_clk at 11.111 ns
handoff-fault-shift-clock: FAULT_CASE = a 90 MHz shift SDC with core_clk at the functional period

handoff-fault-shift-max-delay: FAULT_VIEW = sdc/$(DESIGN)/shift.sdc
handoff-fault-shift-max-delay: FAULT_WRITE = sed 's/^set core_period 12.5$$/set core_period 11.111/' $$good > $$bad
handoff-fault-shift-max-delay: FAULT_REPORT = SDC $(DESIGN) shift: every set_max_delay at 12.5 ns.*but at 11.111 ns
handoff-fault-shift-max-delay: FAULT_CASE = an 80 MHz shift SDC with the 90 MHz period

# This case adds a file rather than changing one.
handoff-fault-stale-sdc: FAULT_VIEW = sdc/func.sdc
handoff-fault-stale-sdc: FAULT_WRITE = cp constraints/func.sdc $$bad
handoff-fault-stale-sdc: FAULT_REPORT = views: no file beyond those.*sdc/func.sdc
handoff-fault-stale-sdc: FAULT_CASE = views with the single-grade functional SDC beside the grades'

handoff-fault-%: $(HANDOFF_VIEWS)/MANIFEST $(HANDOFF_MODELS)
	@test -n "$(FAULT_VIEW)" || { echo "Hand-off fault: no case named $*"; exit 1; }
	rm -rf $(HANDOFF_FAULT)/$*
	@mkdir -p $(HANDOFF_FAULT)
	cp -as $(abspath $(HANDOFF_VIEWS)) $(HANDOFF_FAULT)/$*
	rm -f $(HANDOFF_FAULT)/$*/$(FAULT_VIEW) $(HANDOFF_FAULT)/$*/MANIFEST
	good=$(HANDOFF_VIEWS)/$(FAULT_VIEW); bad=$(HANDOFF_FAULT)/$*/$(FAULT_VIEW); $(FAULT_WRITE)
	cd $(HANDOFF_FAULT)/$* && find -L . -type f ! -name MANIFEST | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@if $(HANDOFF_CHECK) --views $(HANDOFF_FAULT)/$* > $(HANDOFF_FAULT)/$*.log 2>&1; then \
	  echo "Hand-off fault $*: FAIL, the check passed $(FAULT_CASE)"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_FAULT)/$*.log
	@grep -q "^FAIL  $(FAULT_REPORT)" $(HANDOFF_FAULT)/$*.log || \
	  { echo "Hand-off fault $*: FAIL, the check failed on $(FAULT_CASE) but did not report it"; exit 1; }
	@echo "Hand-off fault $*: the check fails as it should on $(FAULT_CASE)"
