# Metal-only ECO check and spare cell table

ECO_BASE_DEF ?= $(BUILD)/flow/$(DESIGN).final.def
ECO_BASE_GDS ?= $(BUILD)/flow/$(DESIGN).gds
ECO_DEF ?= $(BUILD)/flow/$(DESIGN).final.def
ECO_GDS ?= $(BUILD)/flow/$(DESIGN).gds
ECO_CHECK_DIR = $(BUILD)/eco_check
ECO_CHECK_THREADS ?= 4
ECO_CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
ECO_PAIR = --base-def $(ECO_BASE_DEF) --base-gds $(ECO_BASE_GDS) --eco-def $(ECO_DEF) --eco-gds $(ECO_GDS)
SPARE_TABLE ?= $(ECO_CHECK_DIR)/spare_table.rst

.PHONY: eco-check eco-check-fault eco-check-fault-fixture spare-table

# layers below mcon and components of the ECO against the base
eco-check: tests/eco_check.py
	python3 tests/eco_check.py $(ECO_PAIR) --threads $(ECO_CHECK_THREADS) --work $(ECO_CHECK_DIR)/check

# the check on bad copies of the ECO pair, each of which must fail it
eco-check-fault: tests/eco_check.py tests/test_eco_check.py
	python3 tests/test_eco_check.py --real $(ECO_PAIR) --threads $(ECO_CHECK_THREADS) --work $(ECO_CHECK_DIR)/fault

# the same on a small layout of kit cells built by the test, for CI
eco-check-fault-fixture: tests/eco_check.py tests/test_eco_check.py
	python3 tests/test_eco_check.py --fixture --cell-gds $(ECO_CELL_GDS) --threads $(ECO_CHECK_THREADS) \
	  --timeout 120 --work $(ECO_CHECK_DIR)/fixture

# spare cells of the base, marked used or free by the ECO when one is judged
spare-table: scripts/spare_table.py
	python3 scripts/spare_table.py --def $(ECO_BASE_DEF) $(if $(filter eco,$(LAYOUT)),--eco-def $(ECO_DEF)) \
	  --lef $(CELL_LEF) --output $(SPARE_TABLE)
