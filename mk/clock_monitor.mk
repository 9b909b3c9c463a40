# Clock-loss monitor: unit testbench with its probe and synchronizers, and planted faults

CLOCK_MONITOR_BUILD := $(BUILD)/clock_monitor
CLOCK_MONITOR_SOURCE ?= rtl/top/clock_monitor.sv
CLOCK_MONITOR_TB_SOURCES = rtl/lib/chip_sync.sv rtl/top/adc_clock_probe.sv $(CLOCK_MONITOR_SOURCE) \
                           tb/unit/top/clock_monitor_tb.sv

.PHONY: check-clock-monitor check-clock-monitor-planted
check-clock-monitor:
	@rm -rf $(CLOCK_MONITOR_BUILD)/obj
	@mkdir -p $(CLOCK_MONITOR_BUILD)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clock_monitor_tb \
	    -Mdir $(CLOCK_MONITOR_BUILD)/obj -o clock_monitor_tb $(CLOCK_MONITOR_TB_SOURCES) \
	    > $(CLOCK_MONITOR_BUILD)/build.log 2>&1 \
	    || { tail -20 $(CLOCK_MONITOR_BUILD)/build.log; echo "check-clock-monitor: FAIL, build"; exit 1; }
	$(CLOCK_MONITOR_BUILD)/obj/clock_monitor_tb | tee $(CLOCK_MONITOR_BUILD)/run.log
	@grep -q "^check-clock-monitor: PASS" $(CLOCK_MONITOR_BUILD)/run.log

# Each copy must fail the testbench: release after two good windows instead of four, an
# activity detector that waits 50 osc cycles instead of 25, and a switch step that ignores
# a trip
CLOCK_MONITOR_PLANTS := two_windows:s/GOOD_WINDOWS[[:space:]]=[[:space:]]4,/GOOD_WINDOWS=2,/ \
                        slow_trip:s/ACTIVITY_LIMIT[[:space:]]=[[:space:]]25,/ACTIVITY_LIMIT=50,/ \
                        switch_trip:/SWITCH:/,/SETTLE:/s/trouble/1==0/

check-clock-monitor-planted:
	@for plant in $(CLOCK_MONITOR_PLANTS); do \
	    name=$${plant%%:*}; edit=$${plant#*:}; build=$(CLOCK_MONITOR_BUILD)/planted/$$name; \
	    mkdir -p $$build; sed "$$edit" rtl/top/clock_monitor.sv > $$build/clock_monitor.sv; \
	    ! cmp -s rtl/top/clock_monitor.sv $$build/clock_monitor.sv \
	        || { echo "check-clock-monitor-planted: FAIL, the plant $$name did not apply"; exit 1; }; \
	    if $(MAKE) --no-print-directory check-clock-monitor CLOCK_MONITOR_BUILD=$$build \
	        CLOCK_MONITOR_SOURCE=$$build/clock_monitor.sv > $$build/make.log 2>&1; \
	    then echo "check-clock-monitor-planted: FAIL, the plant $$name was not caught"; exit 1; fi; \
	    grep -q "^check-clock-monitor: FAIL, [0-9]* errors" $$build/run.log \
	        || { echo "check-clock-monitor-planted: FAIL, $$name did not run to its verdict"; exit 1; }; \
	    echo "$$name: $$(grep -m1 ERROR $$build/run.log)"; \
	done
	@echo "check-clock-monitor-planted: PASS, the testbench caught all three planted faults"
