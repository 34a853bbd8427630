# Slope estimator against release 1.1

ESTIMATOR_INPUTS = tests/estimator/run.py tests/estimator/estimator_tb.sv tests/estimator/make_reference.sh \
	$(wildcard tests/estimator/reference/*.sv) $(RTL_FILES)

.PHONY: estimator-bench estimator-bench-fault

# both estimators side by side on six seeds
estimator-bench: $(ESTIMATOR_INPUTS)
	python3 tests/estimator/run.py --simulator '$(SIMULATE_UNIT)' --work $(BUILD)/estimator

# the same bench on changed copies of the estimator, each of which must fail it
estimator-bench-fault: $(ESTIMATOR_INPUTS)
	python3 tests/estimator/run.py --simulator '$(SIMULATE_UNIT)' --work $(BUILD)/estimator_fault --fault
