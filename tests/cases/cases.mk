# Block bench on the vector sets, outside the sign-off command

CASES_WORK = $(BUILD)/clip_cases
CASES_RTL ?= rtl
RUN_SCENARIOS = python3 tests/cases/run_scenarios.py --simulator '$(SIMULATE_BENCH)'
RELEASE_1_2 = 19864b8

.PHONY: clip-cases clip-cases-release cases-bench select-check select-check-fault

# each rate clipped scenario alone, on the RTL in CASES_RTL
clip-cases:
	$(RUN_SCENARIOS) --rtl $(CASES_RTL) --work $(CASES_WORK)

# Release 1.2 has no rate clipped flag, so every scenario must fail on it.
clip-cases-release:
	rm -rf $(CASES_WORK)/rtl_1_2
	mkdir -p $(CASES_WORK)/rtl_1_2
	git archive $(RELEASE_1_2) rtl | tar -x -C $(CASES_WORK)/rtl_1_2
	$(RUN_SCENARIOS) --rtl $(CASES_WORK)/rtl_1_2/rtl --work $(CASES_WORK)/release_1_2 --expect fail

# the cases of the sign-off bench, as design.json lists them
cases-bench:
	$(RUN_SCENARIOS) --rtl $(CASES_RTL) --work $(CASES_WORK)/cases --cases

# every macro read select comes with an issued tone, in every case
select-check:
	$(RUN_SCENARIOS) --rtl $(CASES_RTL) --work $(CASES_WORK)/select --cases --extra tests/cases/select_check.sv

# The check must fail on the RTL with sign-off's mutant 95, which reads the
# coefficient banks for a tone at the head that has not issued.
select-check-fault:
	rm -rf $(CASES_WORK)/select_fault_rtl
	mkdir -p $(CASES_WORK)/select_fault_rtl
	cp rtl/*.sv $(CASES_WORK)/select_fault_rtl/
	sed -i 's/coef_read\[macro\] = issue && head_is_tone/coef_read[macro] = head_is_tone/' $(CASES_WORK)/select_fault_rtl/tone_pipeline.sv
	! cmp -s rtl/tone_pipeline.sv $(CASES_WORK)/select_fault_rtl/tone_pipeline.sv
	$(RUN_SCENARIOS) --rtl $(CASES_WORK)/select_fault_rtl --work $(CASES_WORK)/select_fault --cases \
	  --extra tests/cases/select_check.sv --expect fail backpressure
