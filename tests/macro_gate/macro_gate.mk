# SRAM wrapper clock gates

MACRO_GATE_INPUTS = tests/macro_gate/run.py tests/macro_gate/macro_gate_tb.sv rtl/clock_gate.sv \
	rtl/sram_512x32.sv rtl/sram_1024x8.sv

.PHONY: macro-gate-bench macro-gate-bench-fault

# both wrappers on three seeds
macro-gate-bench: $(MACRO_GATE_INPUTS)
	python3 tests/macro_gate/run.py --simulator '$(SIMULATE_UNIT)' --work $(BUILD)/macro_gate

# the same bench on changed copies of the wrappers, each of which must fail it
macro-gate-bench-fault: $(MACRO_GATE_INPUTS)
	python3 tests/macro_gate/run.py --simulator '$(SIMULATE_UNIT)' --work $(BUILD)/macro_gate_fault --fault
