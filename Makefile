# Echo generator: every build and check starts here
BUILD ?= build
PYTHON ?= python3
VERILATOR ?= verilator
IVERILOG ?= iverilog
YOSYS ?= yosys
NEXTPNR ?= nextpnr-ecp5

.PHONY: all test
all: test

test:
	$(PYTHON) tests/run.py $(CHECKS)

include $(sort $(wildcard mk/*.mk))
