# Top-level testbench, the same tests on the chip build and the FPGA build

TB_BUILD := $(BUILD)/tb
TB_DUT ?= rtl
TB_JOBS ?= 4
TB_TESTS_ALL := pedestrian cyclist wheels trigger_jitter missing_extra early_trigger one_chirp_arbitration \
	grant_point shape_change reset_core reset_sdram reset_adc reset_dac frame_gap_leftover latency_back_to_back \
	report_across_core_reset report_across_adc_reset grant_after_adc_reset grant_in_flight_sdram_reset \
	replay_holds_echo protocol_grant_point core_reset_while_asking sdram_reset_clears \
	loss_during_replay loss_stale_lock loss_power_on_mode loss_during_capture loss_during_processing loss_glitch \
	loss_wrong_rate loss_recovery latency_fixed
# trace, host, counter, set-up and gating tests
TB_TESTS_ALL += trace_readout error_counters stream_underrun usb_stale_answer setup_ports clock_gating
# host flag drops, register file reset, END report bound and ADC power cycle
TB_TESTS_ALL += usb_txe_drops sys_reset_alone end_report_bound adc_power_cycle
# register access rules
TB_TESTS_ALL += register_rules
# capture tokens, a dry chirp, PLL_SYS lock drops and clock-edge rules
TB_TESTS_ALL += capture_abort_headers capture_token_limit dry_chirp_skips sys_lock_domains clock_edge_changes
TESTS ?= $(TB_TESTS_ALL)
# Tests of many milliseconds, run by make test-long and not in CI
TB_TESTS_LONG := loss_during_replay loss_power_on_mode loss_during_capture loss_during_processing loss_glitch \
	loss_wrong_rate loss_recovery adc_power_cycle
TB_TESTS_CI := $(filter-out $(TB_TESTS_LONG),$(TB_TESTS_ALL))
TB_PLANT_TEST ?= trigger_jitter
TB_TIMEOUT_US ?= 50000

TB_SOURCES := tb/tb_pkg.sv $(sort $(wildcard tb/models/*.sv)) tb/tb_top.sv
TB_INCLUDES := tb/scoreboard.svh tb/measurements.svh tb/tests.svh tb/fault_tests.svh tb/rule_tests.svh
TB_CPP = $(abspath tb/dpi/tb_support.cpp) $(MODEL_SOURCES)
# Verilation and C++ compile jobs of one build; the check list passes each check its share
TB_BUILD_JOBS ?= $(or $(CHECK_CORES),4)
TB_VERILATOR_FLAGS = --binary --timing --timescale 1ps/1ps -j $(TB_BUILD_JOBS) --top-module tb_top -Itb -Imodel/include \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-assign unique --x-initial unique \
	-CFLAGS "$(MODEL_CFLAGS) -O1" -O2 --output-split 20000
# The read data comes back later than the clock and commands by the FPGA's output
# delay plus the board's return delay, 4.5 ns in all, from the assumed figures of
# the spec's SDRAM timing budget. The clock and the commands share the output delay.
TB_RUN_FLAGS := +verilator+rand+reset+2 +verilator+seed+7 +SDRAM_DATA_DELAY_PS=4500

# The source lists come from mk/top.mk, read after this file, so they are
# expanded late
ifeq ($(TB_DUT),stub)
TB_DEFINES = +define+TB_STUB
TB_CHIP_DUT = tb/stub/fpga_top.sv
TB_FPGA_DUT = tb/stub/fpga_top.sv
TB_DUT_CPP = $(abspath tb/stub/stub_support.cpp)
else
TB_CHIP_DUT = $(CHIP_SOURCES)
TB_FPGA_DUT = $(FPGA_SIM_SOURCES) $(FPGA_SOURCES)
TB_DUT_CPP =
endif

TB_CHIP_BIN := $(TB_BUILD)/$(TB_DUT)_chip/Vtb_top
TB_FPGA_BIN := $(TB_BUILD)/$(TB_DUT)_fpga/Vtb_top

.PHONY: tb-chip tb-fpga check-tb-chip check-tb-fpga check-tb-plant check-tb-builds check-tb-builds-long check-tb-protocol-plants \
	check-tb-test-plants check-tb-reset-plant check-tb-loss-plant

tb-chip: $(TB_CHIP_BIN)
tb-fpga: $(TB_FPGA_BIN)

# A missing design file makes the build fail, never skip
define tb_build
	@for file in $(1) $(TB_SOURCES) $(TB_INCLUDES) $(MODEL_LIBRARY_SOURCES); do \
	    test -f $$file || { echo "$(2): missing $$file"; exit 1; }; done
	@mkdir -p $(dir $@)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) $(TB_DEFINES) -Mdir $(dir $@) -o Vtb_top $(1) $(TB_SOURCES) $(TB_CPP) $(TB_DUT_CPP) \
	    > $(dir $@)build.log 2>&1 || { tail -30 $(dir $@)build.log; echo "$(2): build FAIL"; exit 1; }
endef

.SECONDEXPANSION:
$(TB_CHIP_BIN): $$(TB_CHIP_DUT) $(TB_SOURCES) $(TB_INCLUDES) $(TB_CPP) $$(TB_DUT_CPP) mk/tb.mk
	$(call tb_build,$(TB_CHIP_DUT),tb-chip)

$(TB_FPGA_BIN): $$(TB_FPGA_DUT) $(TB_SOURCES) $(TB_INCLUDES) $(TB_CPP) $$(TB_DUT_CPP) mk/tb.mk
	$(call tb_build,$(TB_FPGA_DUT),tb-fpga)

check-tb-chip: $(TB_CHIP_BIN)
	@tb/run_tests.sh $< $(TB_BUILD)/$(TB_DUT)_chip/logs $(TB_JOBS) "$(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US)" \
	    $(TESTS)

check-tb-fpga: $(TB_FPGA_BIN)
	@tb/run_tests.sh $< $(TB_BUILD)/$(TB_DUT)_fpga/logs $(TB_JOBS) "$(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US)" \
	    $(TESTS)

# The scoreboard itself: a DAC data bit stuck high at the pins must fail the test
check-tb-plant: $(TB_CHIP_BIN)
	@mkdir -p $(TB_BUILD)/$(TB_DUT)_chip/logs
	@$< $(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US) +TEST=$(TB_PLANT_TEST) +PLANT_DAC_BIT \
	    > $(TB_BUILD)/$(TB_DUT)_chip/logs/plant.log 2>&1; \
	if grep -q "^FAIL $(TB_PLANT_TEST)" $(TB_BUILD)/$(TB_DUT)_chip/logs/plant.log && \
	   grep -q "ERROR DAC cycle" $(TB_BUILD)/$(TB_DUT)_chip/logs/plant.log; then \
	    echo "check-tb-plant: PASS (stuck dac_data[5] caught: $$(grep -m1 'ERROR DAC cycle' \
	        $(TB_BUILD)/$(TB_DUT)_chip/logs/plant.log | cut -c1-100))"; \
	else \
	    tail -5 $(TB_BUILD)/$(TB_DUT)_chip/logs/plant.log; \
	    echo "check-tb-plant: FAIL (the scoreboard did not catch a stuck DAC bit)"; exit 1; \
	fi

# The USB FIFO model's interface rules: shown RXF# stuck high, the first read must fail the test
.PHONY: check-tb-usb-plant
check-tb-usb-plant: $(TB_CHIP_BIN)
	@mkdir -p $(TB_BUILD)/$(TB_DUT)_chip/logs
	@$< $(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US) +TEST=$(TB_PLANT_TEST) +PLANT_USB_RULES \
	    > $(TB_BUILD)/$(TB_DUT)_chip/logs/usb_plant.log 2>&1; \
	if grep -q "^FAIL $(TB_PLANT_TEST)" $(TB_BUILD)/$(TB_DUT)_chip/logs/usb_plant.log && \
	   grep -q "RD# low although RXF# was high" $(TB_BUILD)/$(TB_DUT)_chip/logs/usb_plant.log && \
	   grep -q "FIFO interface rule broken" $(TB_BUILD)/$(TB_DUT)_chip/logs/usb_plant.log; then \
	    echo "check-tb-usb-plant: PASS ($$(grep -m1 'RD# low although' \
	        $(TB_BUILD)/$(TB_DUT)_chip/logs/usb_plant.log | cut -c1-100))"; \
	else \
	    tail -5 $(TB_BUILD)/$(TB_DUT)_chip/logs/usb_plant.log; \
	    echo "check-tb-usb-plant: FAIL (the USB interface rules did not fail the test)"; exit 1; \
	fi

# Every protocol test must fail on a copy of the chip build carrying the fault it targets;
# TB_FAULTS names some of them
TB_FAULTS ?=
check-tb-protocol-plants:
	@tb/protocol_plants.sh $(TB_BUILD)/protocol_plants "$(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US)" $(TB_FAULTS)

# Each host, reset, END report and power-cycle test against a copy of the design without
# the rule it checks (tb/fault_plants.txt), outside CI. TB_FAULT_PLANTS names some of them.
TB_FAULT_PLANTS ?=
TB_PLANT_JOBS ?= 2
.PHONY: check-tb-fault-plants
check-tb-fault-plants:
	@PLANT_LIST=tb/fault_plants.txt PLANT_CHECK=check-tb-fault-plants PLANT_JOBS=$(TB_PLANT_JOBS) \
	    tb/protocol_plants.sh $(TB_BUILD)/fault_plants "$(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US)" $(TB_FAULT_PLANTS)

# The two builds must give the same DAC stream in every test of the list
check-tb-builds: TB_COMPARED ?= $(TB_TESTS_CI)
check-tb-builds-long: TB_COMPARED ?= $(TB_TESTS_LONG)
check-tb-builds check-tb-builds-long:
	@chip=$(TB_BUILD)/$(TB_DUT)_chip/logs; fpga=$(TB_BUILD)/$(TB_DUT)_fpga/logs; compared=0; differ=0; \
	for test in $(TB_COMPARED); do \
	    a=$$(grep -h "^DAC stream digest $$test:" $$chip/$$test.log 2>/dev/null); \
	    b=$$(grep -h "^DAC stream digest $$test:" $$fpga/$$test.log 2>/dev/null); \
	    if [ -z "$$a" ] || [ -z "$$b" ]; then echo "FAIL $$test: no digest from both builds"; differ=$$((differ + 1)); \
	    elif [ "$$a" != "$$b" ]; then echo "FAIL $$test: chip $$a, fpga $$b"; differ=$$((differ + 1)); \
	    else echo "PASS $$test: $${a#*: }"; compared=$$((compared + 1)); fi; \
	done; \
	echo "$$compared passed, $$differ failed"; [ $$differ -eq 0 ]

# One test on one build, for the check list
check-tb-chip-%: $(TB_CHIP_BIN)
	@tb/run_tests.sh $< $(TB_BUILD)/$(TB_DUT)_chip/logs 1 "$(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US)" $*

check-tb-fpga-%: $(TB_FPGA_BIN)
	@tb/run_tests.sh $< $(TB_BUILD)/$(TB_DUT)_fpga/logs 1 "$(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US)" $*

# reset_core with the one-holder check on: every SDRAM access must come from the
# buffer's owner in the sequencer's table
check-tb-chip-reset_core_holder: $(TB_CHIP_BIN)
	@tb/run_tests.sh $< $(TB_BUILD)/$(TB_DUT)_chip/logs_holder 1 \
	    "$(TB_RUN_FLAGS) +HOLDER_CHECK +TIMEOUT_US=$(TB_TIMEOUT_US)" reset_core

check-tb-fpga-reset_core_holder: $(TB_FPGA_BIN)
	@tb/run_tests.sh $< $(TB_BUILD)/$(TB_DUT)_fpga/logs_holder 1 \
	    "$(TB_RUN_FLAGS) +HOLDER_CHECK +TIMEOUT_US=$(TB_TIMEOUT_US)" reset_core

# The trace, host, counter, set-up, gating and register tests, each on a bad input it must reject
check-tb-test-plants: $(TB_CHIP_BIN)
	@tb/test_plants.sh $< $(TB_BUILD)/$(TB_DUT)_chip/logs_plants "$(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US)" \
	    $(or $(CHECK_CORES),3)

# One full frame shape (128 chirps of 2,400 samples, all 128 scatterers) on both builds side by
# side, outside CI, with the one-holder check on. Each build runs from its own copy of the
# binary, so a rebuild during the run cannot touch it. The two DAC streams must agree, as in
# check-tb-builds.
FULL_FRAME_BUILD := $(TB_BUILD)/full_frame
FULL_FRAME_TIMEOUT_US ?= 300000
FULL_FRAME_WALL_LIMIT ?= 8h
FULL_FRAME_FLAGS ?= +HOLDER_CHECK

.PHONY: full-frame
full-frame: $(TB_CHIP_BIN) $(TB_FPGA_BIN)
	@mkdir -p $(FULL_FRAME_BUILD)/chip $(FULL_FRAME_BUILD)/fpga
	@cp $(TB_CHIP_BIN) $(FULL_FRAME_BUILD)/chip/Vtb_top
	@cp $(TB_FPGA_BIN) $(FULL_FRAME_BUILD)/fpga/Vtb_top
	@echo "full-frame: commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl fpga tb model tests mk || echo ' with local changes'), flags $(FULL_FRAME_FLAGS)"
	@for build in chip fpga; do \
	    ( start=$$(date +%s); \
	      timeout $(FULL_FRAME_WALL_LIMIT) $(FULL_FRAME_BUILD)/$$build/Vtb_top $(TB_RUN_FLAGS) \
	          +TIMEOUT_US=$(FULL_FRAME_TIMEOUT_US) +TEST=full_frame $(FULL_FRAME_FLAGS) \
	          > $(FULL_FRAME_BUILD)/$$build.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - start ))" > $(FULL_FRAME_BUILD)/$$build.status ) & \
	done; wait
	@failed=0; \
	for build in chip fpga; do \
	    log=$(FULL_FRAME_BUILD)/$$build.log; read code seconds < $(FULL_FRAME_BUILD)/$$build.status; \
	    echo "== $$build: exit $$code, $$seconds s wall, $$(grep -m1 'simulated .* us' $$log | sed 's/.* simulated/simulated/')"; \
	    grep -E "processing into|SDRAM over|^[0-9]+ ps   |replay FIFO|summary:|DAC pipeline|ERROR" $$log | sed 's/^[0-9]* ps //'; \
	    if [ "$$code" -ne 0 ] || ! grep -q "^PASS full_frame$$" $$log; then \
	        echo "FAIL full_frame on $$build: $$(grep -m1 -E 'ERROR|FAIL|Error' $$log | cut -c1-160)"; failed=1; fi; \
	done; \
	chip=$$(grep -h "^DAC stream digest full_frame:" $(FULL_FRAME_BUILD)/chip.log); \
	fpga=$$(grep -h "^DAC stream digest full_frame:" $(FULL_FRAME_BUILD)/fpga.log); \
	if [ -z "$$chip" ] || [ "$$chip" != "$$fpga" ]; then \
	    echo "FAIL full_frame: DAC streams differ or are missing (chip '$${chip#*: }', fpga '$${fpga#*: }')"; failed=1; \
	else echo "full-frame: both builds give the same DAC stream, $${chip#*: }"; fi; \
	[ $$failed -eq 0 ] && echo "full-frame: PASS" || { echo "full-frame: FAIL"; exit 1; }

# The full-frame probes must see a planted gap in the replay stream: two-chirp frames on the chip
# build, with the DAC side's FIFO held empty for 64 cycles, must fail on underruns
.PHONY: full-frame-planted
full-frame-planted: $(TB_CHIP_BIN)
	@mkdir -p $(FULL_FRAME_BUILD)
	@timeout 1800 $(TB_CHIP_BIN) $(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US) +TEST=full_frame +FULL_FRAME_CHIRPS=2 \
	    +PLANT_REPLAY_GAP > $(FULL_FRAME_BUILD)/planted.log 2>&1; \
	if grep -q "^FAIL full_frame" $(FULL_FRAME_BUILD)/planted.log && \
	   grep -q "ERROR [0-9]* replay stream underruns" $(FULL_FRAME_BUILD)/planted.log; then \
	    echo "full-frame-planted: PASS ($$(grep -m1 'replay FIFO:' $(FULL_FRAME_BUILD)/planted.log | sed 's/^[0-9]* ps //'))"; \
	else \
	    tail -5 $(FULL_FRAME_BUILD)/planted.log; \
	    echo "full-frame-planted: FAIL (the probes did not catch the planted replay gap)"; exit 1; \
	fi

# Clock loss with the data sheet's PLL lock time (15 ms) instead of CI's 10 us, outside CI.
# A chip build of its own, because the lock time is a compile-time define.
DATASHEET_LOCK_NS ?= 15000000
TB_LOCK_BIN := $(TB_BUILD)/$(TB_DUT)_chip_datasheet_lock/Vtb_top

$(TB_LOCK_BIN): TB_DEFINES += +define+PLL_LOCK_TIME_NS=$(DATASHEET_LOCK_NS)
$(TB_LOCK_BIN): $$(TB_CHIP_DUT) $(TB_SOURCES) $(TB_INCLUDES) $(TB_CPP) $$(TB_DUT_CPP) mk/tb.mk
	$(call tb_build,$(TB_CHIP_DUT),tb-datasheet-lock)

.PHONY: check-tb-datasheet-lock
check-tb-datasheet-lock: $(TB_LOCK_BIN)
	@tb/run_tests.sh $< $(TB_BUILD)/$(TB_DUT)_chip_datasheet_lock/logs 1 \
	    "$(TB_RUN_FLAGS) +TIMEOUT_US=200000" loss_recovery

# The same run on the FPGA build
TB_LOCK_FPGA_BIN := $(TB_BUILD)/$(TB_DUT)_fpga_datasheet_lock/Vtb_top

$(TB_LOCK_FPGA_BIN): TB_DEFINES += +define+PLL_LOCK_TIME_NS=$(DATASHEET_LOCK_NS)
$(TB_LOCK_FPGA_BIN): $$(TB_FPGA_DUT) $(TB_SOURCES) $(TB_INCLUDES) $(TB_CPP) $$(TB_DUT_CPP) mk/tb.mk
	$(call tb_build,$(TB_FPGA_DUT),tb-fpga-datasheet-lock)

.PHONY: check-tb-fpga-datasheet-lock
check-tb-fpga-datasheet-lock: $(TB_LOCK_FPGA_BIN)
	@tb/run_tests.sh $< $(TB_BUILD)/$(TB_DUT)_fpga_datasheet_lock/logs 1 \
	    "$(TB_RUN_FLAGS) +TIMEOUT_US=200000" loss_recovery

# The reset-length assertion must fire on a copy of clock_reset whose DOMAIN_RESET
# lasts 16 osc cycles (0.64 us), shorter than a port 0 END report can take
TB_RESET_PLANT := $(TB_BUILD)/reset_plant

check-tb-reset-plant:
	@mkdir -p $(TB_RESET_PLANT)
	sed 's/DOMAIN_RESET_CYCLES = 64/DOMAIN_RESET_CYCLES = 16/' rtl/top/clock_reset.sv > $(TB_RESET_PLANT)/clock_reset.sv
	@! cmp -s rtl/top/clock_reset.sv $(TB_RESET_PLANT)/clock_reset.sv \
	    || { echo "check-tb-reset-plant: FAIL, the plant did not apply"; exit 1; }
	@$(MAKE) --no-print-directory tb-chip BUILD=$(TB_RESET_PLANT) \
	    CHIP_SOURCES="$(subst rtl/top/clock_reset.sv,$(TB_RESET_PLANT)/clock_reset.sv,$(CHIP_SOURCES))" \
	    > $(TB_RESET_PLANT)/make.log 2>&1 || { tail -5 $(TB_RESET_PLANT)/make.log; echo "check-tb-reset-plant: FAIL, build"; exit 1; }
	@$(TB_RESET_PLANT)/tb/rtl_chip/Vtb_top $(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US) +TEST=reset_core \
	    > $(TB_RESET_PLANT)/run.log 2>&1; \
	if grep -q "^FAIL reset_core" $(TB_RESET_PLANT)/run.log && \
	   grep -q "ERROR core reset of [0-9]* ns .* is not longer than" $(TB_RESET_PLANT)/run.log; then \
	    echo "check-tb-reset-plant: PASS ($$(grep -m1 'is not longer than' $(TB_RESET_PLANT)/run.log | cut -c1-140))"; \
	else \
	    tail -5 $(TB_RESET_PLANT)/run.log; \
	    echo "check-tb-reset-plant: FAIL (a 0.64 us core reset passed the reset-length assertion)"; exit 1; \
	fi

# The clock-loss checks: a DAC data bit stuck high must show as echo during the loss
check-tb-loss-plant: $(TB_CHIP_BIN)
	@mkdir -p $(TB_BUILD)/$(TB_DUT)_chip/logs
	@$< $(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US) +TEST=loss_stale_lock +PLANT_DAC_BIT \
	    > $(TB_BUILD)/$(TB_DUT)_chip/logs/loss_plant.log 2>&1; \
	if grep -q "^FAIL loss_stale_lock" $(TB_BUILD)/$(TB_DUT)_chip/logs/loss_plant.log && \
	   grep -q "ERROR the DAC sent [0-9]* nonzero samples during the loss" $(TB_BUILD)/$(TB_DUT)_chip/logs/loss_plant.log; then \
	    echo "check-tb-loss-plant: PASS ($$(grep -m1 'nonzero samples during the loss' \
	        $(TB_BUILD)/$(TB_DUT)_chip/logs/loss_plant.log | cut -c1-120))"; \
	else \
	    tail -5 $(TB_BUILD)/$(TB_DUT)_chip/logs/loss_plant.log; \
	    echo "check-tb-loss-plant: FAIL (a stuck DAC bit during the loss was not caught)"; exit 1; \
	fi
