# Netlist checks of the project: scan shift and four-state reset

VERIFY_DIR = $(if $(filter compact,$(VARIANT)),$(LAYOUT_HOME)/verify,$(BUILD)/verify)

# The command comes from the tools' make include, with {top} and {files}
# filled in by the scripts.
CHECK_SIMULATOR = @test -n '$(SIMULATE_NETLIST)' || { echo "SIMULATE_NETLIST is not set, so the netlist checks cannot run"; exit 1; }

.PHONY: scan-shift scan-shift-final xcheck xcheck-final netlist-checks mutant-proof mutant-proof-units
netlist-checks: scan-shift xcheck

# shift through every chain of the placed netlist, then the bad netlists
scan-shift: $(PLACED_NETLIST) tests/scan_shift/scan_shift.py tests/scan_shift/scan_shift_tb.sv tests/gate_simulation.py
	$(CHECK_SIMULATOR)
	python3 tests/scan_shift/scan_shift.py --netlist $(PLACED_NETLIST) --work $(VERIFY_DIR)/scan_shift \
	  --simulator '$(SIMULATE_NETLIST)'
	python3 tests/scan_shift/test_scan_shift.py --netlist $(PLACED_NETLIST) --work $(VERIFY_DIR)/scan_shift_cases \
	  --simulator '$(SIMULATE_NETLIST)'

# the same on the routed netlist
scan-shift-final: $(FINAL_NETLIST) tests/scan_shift/scan_shift.py tests/scan_shift/scan_shift_tb.sv tests/gate_simulation.py
	$(CHECK_SIMULATOR)
	python3 tests/scan_shift/scan_shift.py --netlist $(FINAL_NETLIST) --work $(VERIFY_DIR)/scan_shift_final \
	  --simulator '$(SIMULATE_NETLIST)'
	python3 tests/scan_shift/scan_shift.py --netlist $(FINAL_NETLIST) --write-chains $(LAYOUT_DIR)/$(DESIGN)_chains.txt

# both resets and each alone from an unknown start, then the bad netlists
xcheck: $(SYNTH_DIR)/$(DESIGN).v tests/xcheck/xcheck.py tests/xcheck/xcheck_tb.sv tests/gate_simulation.py
	$(CHECK_SIMULATOR)
	python3 tests/xcheck/xcheck.py --netlist $(SYNTH_DIR)/$(DESIGN).v --work $(VERIFY_DIR)/xcheck \
	  --simulator '$(SIMULATE_NETLIST)'
	python3 tests/xcheck/test_xcheck.py --netlist $(SYNTH_DIR)/$(DESIGN).v --work $(VERIFY_DIR)/xcheck_cases \
	  --simulator '$(SIMULATE_NETLIST)'

# the same on the routed netlist, with its scan chains held in functional mode
xcheck-final: $(FINAL_NETLIST) tests/xcheck/xcheck.py tests/xcheck/xcheck_tb.sv tests/gate_simulation.py
	$(CHECK_SIMULATOR)
	python3 tests/xcheck/xcheck.py --netlist $(FINAL_NETLIST) --work $(VERIFY_DIR)/xcheck_final \
	  --simulator '$(SIMULATE_NETLIST)'

# Proofs that the surviving mutants of the status unit and the NCO can't be seen at the ports,
# with the bad cases that must fail, and the same without the block-level
# spacing job
MUTANT_PROOF_INPUTS = tests/mutant_proof/prove.py $(wildcard tests/mutant_proof/*.sv) $(RTL_FILES)
mutant-proof: $(MUTANT_PROOF_INPUTS)
	python3 tests/mutant_proof/prove.py --work $(BUILD)/mutant_proof

mutant-proof-units: $(MUTANT_PROOF_INPUTS)
	python3 tests/mutant_proof/prove.py --work $(BUILD)/mutant_proof_units --units
