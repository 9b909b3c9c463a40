# Whole-design lint on both builds. Warnings in the design fail the check, except
# outputs left open on purpose (PINCONNECTEMPTY) and the resets that also feed
# a synchronizer's data input (SYNCASYNCNET). The behavioural cells and the
# primitive models are linted by their own checks.

LINT_BUILD := $(BUILD)/lint
LINT_ROOT ?= .
LINT_FLAGS := --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module fpga_top
LINT_ALLOWED := PINCONNECTEMPTY|SYNCASYNCNET

.PHONY: check-lint check-lint-planted
check-lint:
	@mkdir -p $(LINT_BUILD)
	@(cd $(LINT_ROOT) && $(VERILATOR) $(LINT_FLAGS) $(CHIP_SOURCES)) > $(LINT_BUILD)/chip.log 2>&1; \
	    (cd $(LINT_ROOT) && $(VERILATOR) $(LINT_FLAGS) $(FPGA_SIM_SOURCES) $(FPGA_SOURCES)) \
	    > $(LINT_BUILD)/fpga.log 2>&1; true
	@for build in chip fpga; do \
	    grep -q "^- V e r i l a t i o n" $(LINT_BUILD)/$$build.log 2>/dev/null \
	        || grep -q "^%" $(LINT_BUILD)/$$build.log \
	        || { echo "check-lint: FAIL, no lint output for the $$build build"; exit 1; }; \
	done
	@grep -h "^%Error" $(LINT_BUILD)/chip.log $(LINT_BUILD)/fpga.log > $(LINT_BUILD)/errors.txt || true
	@grep -h "^%Warning" $(LINT_BUILD)/chip.log $(LINT_BUILD)/fpga.log \
	    | grep -E ": (rtl/(core|io|top)/|fpga/fpga_top.sv)" | grep -Ev "^%Warning-($(LINT_ALLOWED)):" \
	    | sort -u > $(LINT_BUILD)/warnings.txt || true
	@cat $(LINT_BUILD)/errors.txt $(LINT_BUILD)/warnings.txt
	@if [ -s $(LINT_BUILD)/errors.txt ] || [ -s $(LINT_BUILD)/warnings.txt ]; then \
	    echo "check-lint: FAIL, $$(wc -l < $(LINT_BUILD)/errors.txt) errors and $$(wc -l < $(LINT_BUILD)/warnings.txt) warnings"; exit 1; fi
	@echo "check-lint: PASS, both builds, no error and no design warning"

# A register file connection one bit too wide must fail the lint
check-lint-planted:
	@rm -rf $(LINT_BUILD)/planted && mkdir -p $(LINT_BUILD)/planted/rtl
	@cp -r rtl/core rtl/io rtl/top rtl/lib $(LINT_BUILD)/planted/rtl/
	@cp -r fpga $(LINT_BUILD)/planted/
	@sed -i 's/^  logic \[6:0\]  events;/  logic [7:0]  events;/' $(LINT_BUILD)/planted/rtl/top/echo_generator.sv
	@! cmp -s rtl/top/echo_generator.sv $(LINT_BUILD)/planted/rtl/top/echo_generator.sv \
	    || { echo "check-lint-planted: FAIL, the planted change did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory check-lint LINT_ROOT=$(LINT_BUILD)/planted \
	    LINT_BUILD=$(LINT_BUILD)/planted/out > $(LINT_BUILD)/planted/make.log 2>&1; then \
	    echo "check-lint-planted: FAIL, the planted width fault passed"; exit 1; fi
	@grep -q "WIDTH" $(LINT_BUILD)/planted/make.log \
	    || { tail -5 $(LINT_BUILD)/planted/make.log; echo "check-lint-planted: FAIL, it failed for another reason"; exit 1; }
	@echo "check-lint-planted: PASS, the planted width fault was reported"
