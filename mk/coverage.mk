# Line coverage of rtl/ and fpga/lib: top-level tests on both builds and the unit testbenches

COVERAGE_BUILD := $(BUILD)/coverage
COVERAGE_THRESHOLD ?= 90
COVERAGE_EXCLUSIONS ?= tests/coverage_exclusions.txt
COVERAGE_TESTS ?= $(TB_TESTS_ALL)
COVERAGE_BUILDS ?= chip fpga

# Unit testbenches that Verilator builds with its own main. The model comparisons
# (compare.mk) bring their own C++ main, which writes no coverage data.
COVERAGE_UNITS ?= check-clock-monitor check-clock-reset check-host check-trace check-sdram check-sequencer \
	check-io check-core-kinematics check-core-echo check-lib-cells check-crossings

# Every Verilator build below goes through the wrapper, first on PATH. The wrapper's
# settings travel as environment variables that no makefile defines, because a
# sub-make would export its own value of a make variable of the same name.
COVERAGE_DATA_DIR = $(abspath $(COVERAGE_BUILD)/data)
COVERAGE_BIN_DIR = $(abspath $(COVERAGE_BUILD)/bin)
COVERAGE_REAL_VERILATOR = $(shell command -v $(VERILATOR))
coverage_env = PATH=$(COVERAGE_BIN_DIR):$$PATH COVERAGE_VERILATOR=$(COVERAGE_REAL_VERILATOR) \
	COVERAGE_DATA=$(COVERAGE_DATA_DIR) COVERAGE_LABEL=$(1) COVERAGE_BUILD_JOBS=$(2)

.PHONY: coverage coverage-wrapper coverage-tb coverage-top coverage-units coverage-report coverage-planted

coverage-wrapper:
	@test -n "$(COVERAGE_REAL_VERILATOR)" || { echo "coverage: FAIL, no $(VERILATOR)"; exit 1; }
	@case "$(COVERAGE_REAL_VERILATOR)" in $(COVERAGE_BIN_DIR)/*) \
	    echo "coverage: FAIL, the wrapper would call itself"; exit 1;; esac
	@mkdir -p $(COVERAGE_BIN_DIR) $(COVERAGE_DATA_DIR)
	@ln -sf $(abspath scripts/coverage_verilator.sh) $(COVERAGE_BIN_DIR)/verilator

# Both top-level builds, with the flags of tb.mk
coverage-tb: coverage-wrapper
	@for build in $(COVERAGE_BUILDS); do \
	    echo "coverage: building the $$build testbench"; \
	    $(call coverage_env,top_$$build,4) $(MAKE) --no-print-directory tb-$$build BUILD=$(COVERAGE_BUILD) \
	        VERILATOR=verilator || exit 1; \
	done

# Every test on both builds from one queue of TB_JOBS, the clock-loss tests first
# because they are the longest
COVERAGE_TOP_ORDER = $(filter loss_% latency_fixed,$(COVERAGE_TESTS)) \
	$(filter-out loss_% latency_fixed,$(COVERAGE_TESTS))

coverage-top: coverage-tb
	@mkdir -p $(COVERAGE_BUILD)/top
	@for test in $(COVERAGE_TOP_ORDER); do for build in $(COVERAGE_BUILDS); do echo "$$build $$test"; done; done \
	    | xargs -P $(TB_JOBS) -L 1 sh -c 'tb/run_tests.sh $(COVERAGE_BUILD)/tb/$(TB_DUT)_$$0/Vtb_top \
	        $(COVERAGE_BUILD)/top/$$0/$$1 1 "$(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US)" $$1 | sed "1s/^/$$0 /;2d"' \
	    | tee $(COVERAGE_BUILD)/top/verdicts.txt
	@runs=$$(( $(words $(COVERAGE_TESTS)) * $(words $(COVERAGE_BUILDS)) )); \
	passed=$$(grep -c '^[a-z]* PASS ' $(COVERAGE_BUILD)/top/verdicts.txt); \
	echo "coverage-top: $$passed of $$runs runs passed"; [ $$passed -eq $$runs ]

# Each unit check on its own build folder under build/coverage/unit. The cell runners
# build several testbenches at once, each on one core.
COVERAGE_UNIT_JOBS ?= $(TB_JOBS)
COVERAGE_PARALLEL_UNITS := check-lib-cells check-crossings

coverage-units: coverage-wrapper
	@mkdir -p $(COVERAGE_BUILD)/unit
	@failed=0; for check in $(COVERAGE_UNITS); do \
	    case " $(COVERAGE_PARALLEL_UNITS) " in *" $$check "*) jobs=1;; *) jobs=$(COVERAGE_UNIT_JOBS);; esac; \
	    $(call coverage_env,$$check,$$jobs) CELL_JOBS=$(COVERAGE_UNIT_JOBS) $(MAKE) --no-print-directory $$check \
	        BUILD=$(COVERAGE_BUILD)/unit VERILATOR=verilator > $(COVERAGE_BUILD)/unit/$$check.log 2>&1 \
	        && echo "PASS $$check" || { echo "FAIL $$check ($(COVERAGE_BUILD)/unit/$$check.log)"; failed=1; }; \
	done; exit $$failed

coverage-report:
	@$(PYTHON) scripts/coverage_report.py --data $(COVERAGE_DATA_DIR) --merged $(COVERAGE_BUILD)/merged.dat \
	    --exclusions $(COVERAGE_EXCLUSIONS) --threshold $(COVERAGE_THRESHOLD) \
	    --runs $(COVERAGE_BUILD)/top/verdicts.txt --out $(COVERAGE_BUILD)/summary.md

# Every step runs even after a failure, so the report shows what was reached
coverage:
	@rm -rf $(COVERAGE_DATA_DIR) $(COVERAGE_BUILD)/top $(COVERAGE_BUILD)/unit
	@status=0; \
	$(MAKE) --no-print-directory coverage-top || status=1; \
	$(MAKE) --no-print-directory coverage-units || status=1; \
	$(MAKE) --no-print-directory coverage-report || status=1; \
	[ $$status -eq 0 ] && echo "coverage: PASS" || { echo "coverage: FAIL"; exit 1; }

# The report on planted inputs: two runs that leave 7 of 10 lines of pulse_sync covered
# must pass at 70 % and fail at 90 %, and a stale exclusion and a file in scope without
# data must each fail the report
COVERAGE_CASES := tests/cases/coverage
coverage_plant = $(PYTHON) scripts/coverage_report.py --data $(COVERAGE_CASES)/under \
	--merged $(COVERAGE_BUILD)/planted/$(1)/merged.dat --out $(COVERAGE_BUILD)/planted/$(1)/summary.md \
	--exclusions $(COVERAGE_CASES)/$(2) --threshold $(3) --scope $(4) > $(COVERAGE_BUILD)/planted/$(1).log 2>&1

coverage-planted:
	@mkdir -p $(COVERAGE_BUILD)/planted
	@$(call coverage_plant,control,no_exclusions.txt,70,rtl/core/pulse_sync.sv) \
	    || { cat $(COVERAGE_BUILD)/planted/control.log; echo "coverage-planted: FAIL, the control case failed"; exit 1; }
	@grep -q "^coverage-report: PASS, total 70.0 % of 10 lines" $(COVERAGE_BUILD)/planted/control.log \
	    || { cat $(COVERAGE_BUILD)/planted/control.log; echo "coverage-planted: FAIL, the control case counted wrong"; exit 1; }
	@for plant in "under:no_exclusions.txt:90:rtl/core/pulse_sync.sv:total 70.0 % is below 90 %" \
	    "stale:stale_exclusion.txt:70:rtl/core/pulse_sync.sv:excludes no line that carries a coverage point" \
	    "no_data:no_exclusions.txt:70:rtl/core/pulse_sync.sv rtl/core/cdc_handshake.sv:cdc_handshake.sv has procedural code but no coverage data"; do \
	    name=$${plant%%:*}; rest=$${plant#*:}; exclusions=$${rest%%:*}; rest=$${rest#*:}; \
	    threshold=$${rest%%:*}; rest=$${rest#*:}; scope=$${rest%%:*}; expected=$${rest#*:}; \
	    if $(call coverage_plant,$$name,$$exclusions,$$threshold,$$scope); then \
	        echo "coverage-planted: FAIL, the report passed the planted case $$name"; exit 1; fi; \
	    grep -q "^coverage-report: FAIL.*$$expected" $(COVERAGE_BUILD)/planted/$$name.log \
	        || { tail -3 $(COVERAGE_BUILD)/planted/$$name.log; echo "coverage-planted: FAIL, $$name failed for another reason"; exit 1; }; \
	    echo "$$name: $$(tail -1 $(COVERAGE_BUILD)/planted/$$name.log)"; \
	done
	@echo "coverage-planted: PASS, the report failed all three planted cases"
