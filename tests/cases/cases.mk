# Block bench on the vector sets, outside the sign-off command

CASES_WORK = $(BUILD)/clip_cases
CASES_RTL ?= rtl
RUN_SCENARIOS = python3 tests/cases/run_scenarios.py --simulator '$(SIMULATE_BENCH)'
RELEASE_1_2 = 19864b8

.PHONY: clip-cases clip-cases-release cases-bench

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
