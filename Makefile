# Echo generator: every build and check starts here
BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
IVERILOG ?= iverilog
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5

.PHONY: all test test-long check-times
all: test

test:
	$(PYTHON) tests/run.py $(CHECKS)

# The checks too long for CI, by the same runner
LONG_CHECK_TIMEOUT ?= 5400

test-long:
	$(PYTHON) tests/run.py --list tests/long_checks.txt --logs $(BUILD)/tests-long --timeout $(LONG_CHECK_TIMEOUT) $(CHECKS)

# The committed check times, from the last make test and make test-long here
check-times:
	$(PYTHON) tests/run.py --save-times

include $(sort $(wildcard mk/*.mk))
