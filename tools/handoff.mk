# Hand-off views of the block for chip integration

# Prerequisites are expanded as this file is read, so it comes after the
# flow's own variables.
ifeq ($(FINAL_GDS),)
$(error tools/handoff.mk must be included after the flow sets FINAL_GDS)
endif

# Each layout has views of its own. The base layout keeps build/handoff and
# serves both speed grades, and the compact derivative has its own folder and
# its one grade.
ifeq ($(VARIANT),compact)
HANDOFF_DIR = $(LAYOUT_HOME)/handoff
HANDOFF_GRADES = $(SIGNOFF_NAME)
else
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_GRADES = $(DESIGN) $(DESIGN)_90
endif
HANDOFF_VIEWS = $(HANDOFF_DIR)/views
HANDOFF_THREADS ?= $(TOOL_THREADS)

# Inputs: the final routed database of the layout that LAYOUT selects, the
# DEF of it that sign-off reads (which keeps the keep-out's routing
# obstructions), the GDS, and the sign-off run on that DEF
HANDOFF_DATABASE ?= $(FINAL_DATABASE)
HANDOFF_DEF ?= $(FINAL_DEF)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

HANDOFF_MODES = func shift

# Each grade has its sign-off configuration and limits, and the first
# grade's timing models are the views. Both grades of the base layout
# extract the same DEF with the same rules, and their SPEF differ in the
# *DATE line alone. The views take the parasitics of the first grade's run,
# whose report the check needs in any case, and the check holds the other
# grade's report to the same DEF.
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(firstword $(HANDOFF_GRADES))
HANDOFF_SIGNOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SIGNOFF)/parasitics/$(corner).spef)
HANDOFF_SIGNOFF_REPORTS = $(HANDOFF_SIGNOFF)/report.json \
	$(foreach grade,$(wordlist 2,$(words $(HANDOFF_GRADES)),$(HANDOFF_GRADES)),$(BUILD)/signoff/$(grade)/report.json)

HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/lib/$(DESIGN)_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/spef/$(DESIGN)_$(corner).spef)
HANDOFF_SDC = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_VIEWS)/sdc/$(grade)/$(mode).sdc))
HANDOFF_MODELS = $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/models/$(grade)/$(DESIGN)_$(corner).lib))
HANDOFF_PLATFORM_FILES = dont_use.txt cts_cells.txt hold_cells.txt tap_fill_decap.txt rc_table.tcl rc_fit.json \
	margins.tcl platform.mk make_platform.py net_lengths.tcl hold_repair.tcl
HANDOFF_PLATFORM = $(foreach file,$(HANDOFF_PLATFORM_FILES),$(HANDOFF_VIEWS)/platform/$(file))
HANDOFF_CHAINS = $(HANDOFF_VIEWS)/scan/$(DESIGN)_chains.txt
HANDOFF_ALL = $(HANDOFF_VIEWS)/gds/$(DESIGN).gds $(HANDOFF_VIEWS)/lef/$(DESIGN).lef \
	$(HANDOFF_VIEWS)/netlist/$(DESIGN).v $(HANDOFF_CHAINS) $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(HANDOFF_SDC) \
	$(HANDOFF_PLATFORM)

# The check reads every SDC view alone in the layout tool as the timer, on
# the netlist view with the kit's Liberty of the cells and SRAMs, as an
# integrator would. It fails on an error and on a warning of a constraint
# that matches nothing. To the flow's list it adds the codes of a library
# cell, library pin or library that is not found, of a derate that names
# nothing, and of an instance that links to no cell.
HANDOFF_TIMER = $(LAYOUT_EXE) -no_init -threads 1 -exit flow/handoff_sdc.tcl
HANDOFF_TIMER_LIBS = $(SLOW_CELL_LIB) $(foreach name,$(SRAM_NAMES),$(KIT)/sky130_sram_macros/lib/$(name)_TT_1p8V_25C.lib)
HANDOFF_UNMATCHED_MESSAGES = $(UNMATCHED_CONSTRAINT_MESSAGES) STA-0354 STA-0355 STA-0359 STA-9730 STA-0198
HANDOFF_CHECK = python3 tests/check_handoff.py --rtl rtl/$(DESIGN).sv --def $(HANDOFF_DEF) --config $(LAYOUT_CONFIG) \
	--corners $(HANDOFF_CORNERS) --source-gds $(HANDOFF_GDS) --signoff-report $(HANDOFF_SIGNOFF_REPORTS) \
	--grade-limits $(foreach grade,$(HANDOFF_GRADES),signoff/$(grade).limits.toml) --grade-models $(HANDOFF_DIR)/models \
	--timer "$(HANDOFF_TIMER)" --timer-libs $(HANDOFF_TIMER_LIBS) --unmatched-messages $(HANDOFF_UNMATCHED_MESSAGES) \
	--jobs $(HANDOFF_THREADS)

.PHONY: handoff handoff-views handoff-fault

handoff-views: $(HANDOFF_VIEWS)/MANIFEST

# Build the views, then hold them to each other, to the RTL and to the
# keep-out corner.
handoff: $(HANDOFF_VIEWS)/MANIFEST $(HANDOFF_MODELS)
	$(HANDOFF_CHECK) --views $(HANDOFF_VIEWS) --work $(HANDOFF_DIR)/timer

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
# from its sign-off configuration. The port budgets count from a register
# clock pin that the sign-off helper picks in the constraints. A first copy
# that still sources the helper is read on the routed layout with every
# corner's extraction, and the pin that the helper picks there for each
# clock is written into the view in place of the helper, so that the view
# stands alone. The pin lies near the mean arrival at every corner at once,
# where sign-off, which times one corner a session, may pick another pin at
# each.
define HANDOFF_SDC_RULES
$(HANDOFF_DIR)/reference/%/$(1).sdc: signoff/%.toml constraints/$(1).sdc flow/grade_sdc.py
	python3 flow/grade_sdc.py --config $$< --mode $(1) --output $$@

$(HANDOFF_DIR)/reference/%/$(1).txt: $(HANDOFF_DIR)/reference/%/$(1).sdc $(HANDOFF_DATABASE) $(HANDOFF_SIGNOFF_SPEF) \
		flow/handoff_reference.tcl $(SRAM_LIBS)
	env -u CORE_PERIOD HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_CELL_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner).lib)" \
	  HANDOFF_SRAM_LIBS="$(SRAM_LIBS)" HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_SPEFS="$(HANDOFF_SIGNOFF_SPEF)" \
	  HANDOFF_SDC=$$< HANDOFF_REFERENCE=$$@ \
	  $(LAYOUT_EXE) -no_init -threads $(HANDOFF_THREADS) -exit flow/handoff_reference.tcl \
	  > $$(@:.txt=.log) 2>&1 || { tail -5 $$(@:.txt=.log); rm -f $$@; exit 1; }
	@grep "^Hand-off:" $$(@:.txt=.log)

$(HANDOFF_VIEWS)/sdc/%/$(1).sdc: signoff/%.toml constraints/$(1).sdc $(HANDOFF_DIR)/reference/%/$(1).txt flow/grade_sdc.py
	python3 flow/grade_sdc.py --config $$< --mode $(1) --references $(HANDOFF_DIR)/reference/$$*/$(1).txt --output $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_SDC_RULES,$(mode))))
HANDOFF_REFERENCES = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
	$(HANDOFF_DIR)/reference/$(grade)/$(mode).sdc $(HANDOFF_DIR)/reference/$(grade)/$(mode).txt))
.SECONDARY: $(HANDOFF_REFERENCES)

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
	sdc-demapper sdc-scan sdc-max-delay sdc-environment shift-clock shift-max-delay stale-sdc sdc-helper \
	sdc-missing-pin sdc-other-clock

# The cases of the SDC views spoil the views of one grade with the other
# grade's figures: the 90 MHz grade's with 80 MHz figures for the base
# layout, and the derivative's with 90 MHz figures. Each budget is given as
# the check prints it.
HANDOFF_FIRST_GRADE = $(firstword $(HANDOFF_GRADES))
ifeq ($(VARIANT),compact)
HANDOFF_FAULT_CASES += base-lef
FAULT_GRADE = $(SIGNOFF_NAME)
FAULT_PERIOD = 12.5
FAULT_OTHER_PERIOD = 11.111
FAULT_BUDGET = 5.000
FAULT_OTHER_BUDGET = 4.4444
FAULT_DM_BUDGET = 6.250
FAULT_DM_OTHER_BUDGET = 5.5555
else
FAULT_GRADE = $(DESIGN)_90
FAULT_PERIOD = 11.111
FAULT_OTHER_PERIOD = 12.5
FAULT_BUDGET = 4.444
FAULT_OTHER_BUDGET = 5
FAULT_DM_BUDGET = 5.556
FAULT_DM_OTHER_BUDGET = 6.25
endif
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

handoff-fault-sdc-period: FAULT_VIEW = sdc/$(FAULT_GRADE)/func.sdc
handoff-fault-sdc-period: FAULT_WRITE = sed 's/^set core_period $(FAULT_PERIOD)$$/set core_period $(FAULT_OTHER_PERIOD)/' $$good > $$bad
handoff-fault-sdc-period: FAULT_REPORT = SDC $(FAULT_GRADE) func: core_clk at $(FAULT_PERIOD) ns.*but core_clk at $(FAULT_OTHER_PERIOD) ns
handoff-fault-sdc-period: FAULT_CASE = a $(FAULT_GRADE) functional SDC with the period of $(FAULT_OTHER_PERIOD) ns

handoff-fault-sdc-fft: FAULT_VIEW = sdc/$(FAULT_GRADE)/func.sdc
handoff-fault-sdc-fft: FAULT_WRITE = sed 's/^set fft_budget .*/set fft_budget $(FAULT_OTHER_BUDGET)/' $$good > $$bad
handoff-fault-sdc-fft: FAULT_REPORT = SDC $(FAULT_GRADE) func: FFT link budgets $(FAULT_BUDGET) ns.*at $(FAULT_OTHER_BUDGET) ns
handoff-fault-sdc-fft: FAULT_CASE = a $(FAULT_GRADE) functional SDC with the FFT link at $(FAULT_OTHER_BUDGET) ns

handoff-fault-sdc-demapper: FAULT_VIEW = sdc/$(FAULT_GRADE)/func.sdc
handoff-fault-sdc-demapper: FAULT_WRITE = sed 's/^set dm_budget .*/set dm_budget $(FAULT_DM_OTHER_BUDGET)/' $$good > $$bad
handoff-fault-sdc-demapper: FAULT_REPORT = SDC $(FAULT_GRADE) func: demapper link budgets $(FAULT_DM_BUDGET) ns.*at $(FAULT_DM_OTHER_BUDGET) ns
handoff-fault-sdc-demapper: FAULT_CASE = a $(FAULT_GRADE) functional SDC with the demapper link at $(FAULT_DM_OTHER_BUDGET) ns

handoff-fault-sdc-scan: FAULT_VIEW = sdc/$(FAULT_GRADE)/func.sdc
handoff-fault-sdc-scan: FAULT_WRITE = sed 's/^set core_scan_budget .*/set core_scan_budget $(FAULT_OTHER_BUDGET)/' $$good > $$bad
handoff-fault-sdc-scan: FAULT_REPORT = SDC $(FAULT_GRADE) func: core scan port budgets $(FAULT_BUDGET) ns.*at $(FAULT_OTHER_BUDGET) ns
handoff-fault-sdc-scan: FAULT_CASE = a $(FAULT_GRADE) functional SDC with the core scan ports at $(FAULT_OTHER_BUDGET) ns

handoff-fault-sdc-max-delay: FAULT_VIEW = sdc/$(FAULT_GRADE)/func.sdc
handoff-fault-sdc-max-delay: FAULT_WRITE = sed 's/^set_max_delay $$core_period \(.*reset_ports\)$$/set_max_delay $(FAULT_OTHER_PERIOD) \1/' \
	$$good > $$bad
handoff-fault-sdc-max-delay: FAULT_REPORT = SDC $(FAULT_GRADE) func: every set_max_delay at $(FAULT_PERIOD) ns.*but at $(FAULT_OTHER_PERIOD) ns
handoff-fault-sdc-max-delay: FAULT_CASE = a $(FAULT_GRADE) functional SDC that bounds the resets at $(FAULT_OTHER_PERIOD) ns

handoff-fault-sdc-environment: FAULT_VIEW = sdc/$(FAULT_GRADE)/func.sdc
handoff-fault-sdc-environment: FAULT_WRITE = cp constraints/func.sdc $$bad
handoff-fault-sdc-environment: FAULT_REPORT = SDC $(FAULT_GRADE) func: reads nothing from the environment
handoff-fault-sdc-environment: FAULT_CASE = a $(FAULT_GRADE) functional SDC that reads CORE_PERIOD

handoff-fault-shift-clock: FAULT_VIEW = sdc/$(FAULT_GRADE)/shift.sdc
handoff-fault-shift-clock: FAULT_WRITE = sed 's/^create_clock -name core_clk -period 50.0 /create_clock -name core_clk -period $$core_period /' \
	$$good > $$bad
handoff-fault-shift-clock: FAULT_REPORT = SDC $(FAULT_GRADE) shift: .* at 50 ns.*but core_clk at $(FAULT_PERIOD) ns
handoff-fault-shift-clock: FAULT_CASE = a $(FAULT_GRADE) shift SDC with core_clk at the functional period

handoff-fault-shift-max-delay: FAULT_VIEW = sdc/$(HANDOFF_FIRST_GRADE)/shift.sdc
handoff-fault-shift-max-delay: FAULT_WRITE = sed 's/^set core_period 12.5$$/set core_period 11.111/' $$good > $$bad
handoff-fault-shift-max-delay: FAULT_REPORT = SDC $(HANDOFF_FIRST_GRADE) shift: every set_max_delay at 12.5 ns.*but at 11.111 ns
handoff-fault-shift-max-delay: FAULT_CASE = an 80 MHz shift SDC with the 90 MHz period

# This case adds a file rather than changing one.
handoff-fault-stale-sdc: FAULT_VIEW = sdc/func.sdc
handoff-fault-stale-sdc: FAULT_WRITE = cp constraints/func.sdc $$bad
handoff-fault-stale-sdc: FAULT_REPORT = views: no file beyond those.*sdc/func.sdc
handoff-fault-stale-sdc: FAULT_CASE = views with the single-grade functional SDC beside the grades'

handoff-fault-sdc-helper: FAULT_VIEW = sdc/$(HANDOFF_FIRST_GRADE)/func.sdc
handoff-fault-sdc-helper: FAULT_WRITE = cp $(HANDOFF_DIR)/reference/$(HANDOFF_FIRST_GRADE)/func.sdc $$bad
handoff-fault-sdc-helper: FAULT_REPORT = SDC $(HANDOFF_FIRST_GRADE) func: read alone by the timer.*sources /opt/signoff/sdc.tcl
handoff-fault-sdc-helper: FAULT_CASE = a functional SDC that still sources the sign-off helper

handoff-fault-sdc-missing-pin: FAULT_VIEW = sdc/$(FAULT_GRADE)/shift.sdc
handoff-fault-sdc-missing-pin: FAULT_WRITE = sed 's|^\(set core_arrival .*-reference_pin \[get_pins {\)[^}]*|\1u_no_register/CLK|' \
	$$good > $$bad
handoff-fault-sdc-missing-pin: FAULT_REPORT = SDC $(FAULT_GRADE) shift: read alone by the timer.*u_no_register/CLK
handoff-fault-sdc-missing-pin: FAULT_CASE = a shift SDC whose core_clk budgets count from a pin that does not exist

handoff-fault-sdc-other-clock: FAULT_VIEW = sdc/$(HANDOFF_FIRST_GRADE)/func.sdc
handoff-fault-sdc-other-clock: FAULT_WRITE = awk '/^set afe_arrival / { afe = $$0; sub(/.*get_pins \{/, "", afe); sub(/\}.*/, "", afe) } \
	/^set core_arrival / { sub(/get_pins \{[^}]*\}/, "get_pins {" afe "}") } { print }' $$good > $$bad
handoff-fault-sdc-other-clock: FAULT_REPORT = SDC $(HANDOFF_FIRST_GRADE) func: the .* port budgets on core_clk count from .*is no clock pin of a core_clk register
handoff-fault-sdc-other-clock: FAULT_CASE = a functional SDC whose core_clk budgets count from the afe_clk reference register

# The derivative's own case: the base layout's abstract, whose size and
# keep-out corner are those of the base die
handoff-fault-base-lef: FAULT_VIEW = lef/$(DESIGN).lef
handoff-fault-base-lef: FAULT_WRITE = cp $(BUILD)/handoff/views/lef/$(DESIGN).lef $$bad
handoff-fault-base-lef: FAULT_REPORT = LEF: SIZE .* equals the DEF die
handoff-fault-base-lef: FAULT_CASE = the base layout's LEF in place of the derivative's

handoff-fault-%: $(HANDOFF_VIEWS)/MANIFEST $(HANDOFF_MODELS)
	@test -n "$(FAULT_VIEW)" || { echo "Hand-off fault: no case named $*"; exit 1; }
	rm -rf $(HANDOFF_FAULT)/$*
	@mkdir -p $(HANDOFF_FAULT)
	cp -as $(abspath $(HANDOFF_VIEWS)) $(HANDOFF_FAULT)/$*
	rm -f $(HANDOFF_FAULT)/$*/$(FAULT_VIEW) $(HANDOFF_FAULT)/$*/MANIFEST
	good=$(HANDOFF_VIEWS)/$(FAULT_VIEW); bad=$(HANDOFF_FAULT)/$*/$(FAULT_VIEW); $(FAULT_WRITE)
	cd $(HANDOFF_FAULT)/$* && find -L . -type f ! -name MANIFEST | LC_ALL=C sort | xargs sha256sum > MANIFEST
	@if $(HANDOFF_CHECK) --views $(HANDOFF_FAULT)/$* --work $(HANDOFF_FAULT)/$*.timer > $(HANDOFF_FAULT)/$*.log 2>&1; then \
	  echo "Hand-off fault $*: FAIL, the check passed $(FAULT_CASE)"; exit 1; \
	fi
	@grep "^FAIL" $(HANDOFF_FAULT)/$*.log
	@grep -q "^FAIL  $(FAULT_REPORT)" $(HANDOFF_FAULT)/$*.log || \
	  { echo "Hand-off fault $*: FAIL, the check failed on $(FAULT_CASE) but did not report it"; exit 1; }
	@echo "Hand-off fault $*: the check fails as it should on $(FAULT_CASE)"
