# Four-state run of the whole design under Icarus, both builds, outside CI

FOUR_STATE_BUILD := $(BUILD)/four_state
FOUR_STATE_LIST ?= tests/cases/four_state_signals.txt
FOUR_STATE_TIMEOUT ?= 1800
FOUR_STATE_TB := tb/unit/top/four_state_tb.sv
FOUR_STATE_BUILDS := chip fpga

# FOUR_STATE_CHIP_SOURCES can name a planted copy of the chip build
FOUR_STATE_CHIP_SOURCES ?= $(CHIP_SOURCES)
four_state_sources = $(if $(filter chip,$(1)),$(FOUR_STATE_CHIP_SOURCES),$(FPGA_SIM_SOURCES) $(FPGA_SOURCES))

.PHONY: four-state four-state-planted four-state-list-planted $(addprefix four-state-,$(FOUR_STATE_BUILDS))

four-state: $(addprefix four-state-,$(FOUR_STATE_BUILDS))

# Build, run and verdict of one build. The run must reach its PASS line, report a
# nonzero count of checked signals and print no ERROR (the testbench's own, an
# unknown value or a behavioural memory's collision check).
$(addprefix four-state-,$(FOUR_STATE_BUILDS)): four-state-%:
	@mkdir -p $(FOUR_STATE_BUILD)/$*
	@$(PYTHON) scripts/four_state_checks.py --list $(FOUR_STATE_LIST) \
	    --output $(FOUR_STATE_BUILD)/$*/four_state_checks.svh > $(FOUR_STATE_BUILD)/$*/checks.log 2>&1 \
	    || { cat $(FOUR_STATE_BUILD)/$*/checks.log; echo "four-state-$*: FAIL (signal list)"; exit 1; }
	@sources=$$($(PYTHON) scripts/icarus_sources.py --out $(FOUR_STATE_BUILD)/$*/icarus \
	    $(call four_state_sources,$*)) || { echo "four-state-$*: FAIL (sources)"; exit 1; }; \
	$(IVERILOG) -g2012 -I$(FOUR_STATE_BUILD)/$* -s four_state_tb -o $(FOUR_STATE_BUILD)/$*/four_state_tb.vvp \
	    $(FOUR_STATE_TB) $$sources > $(FOUR_STATE_BUILD)/$*/build.log 2>&1 \
	    || { grep -v 'sorry: constant selects\|cannot be synthesized\|unique0' $(FOUR_STATE_BUILD)/$*/build.log \
	         | head -20; echo "four-state-$*: FAIL (build)"; exit 1; }
	@start=$$(date +%s); \
	timeout $(FOUR_STATE_TIMEOUT) vvp -n $(FOUR_STATE_BUILD)/$*/four_state_tb.vvp > $(FOUR_STATE_BUILD)/$*/run.log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); log=$(FOUR_STATE_BUILD)/$*/run.log; \
	grep -E '^checked|frames captured|every domain' $$log | sed 's/^/  /'; \
	if [ $$code -eq 0 ] && grep -q '^PASS four-state run' $$log && ! grep -q 'ERROR' $$log && \
	    grep -q '^checked [1-9][0-9]* signals in' $$log; then \
	    echo "four-state-$*: PASS ($$(grep '^checked [0-9]* signals in' $$log | cut -d' ' -f2) signals, $$seconds s, commit $$(git rev-parse --short HEAD)$$(test -z "$$(git status --porcelain -- rtl fpga tb tests scripts mk)" || echo ' with local changes'))"; \
	else \
	    grep -m10 'ERROR' $$log | sed 's/^/  /'; \
	    echo "four-state-$*: FAIL (exit $$code after $$seconds s, $$(grep -c 'ERROR unknown value' $$log) unknown values reported)"; exit 1; \
	fi

# The run must fail, naming the signal, on a chip build whose speed bridge leaves
# core_frame_start out of its reset
FOUR_STATE_PLANT := $(FOUR_STATE_BUILD)/planted

four-state-planted:
	@mkdir -p $(FOUR_STATE_PLANT)
	@sed '/if (!rst_n) begin/,/end else begin/{/^ *core_frame_start *<= 1.b0;$$/d}' rtl/core/speed_bridge.sv \
	    > $(FOUR_STATE_PLANT)/speed_bridge.sv
	@test $$(diff rtl/core/speed_bridge.sv $(FOUR_STATE_PLANT)/speed_bridge.sv | grep -c '^<') -eq 1 \
	    || { echo "four-state-planted: FAIL (the plant did not remove exactly one line)"; exit 1; }
	@if $(MAKE) --no-print-directory four-state-chip FOUR_STATE_BUILD=$(FOUR_STATE_PLANT) \
	    FOUR_STATE_CHIP_SOURCES="$(subst rtl/core/speed_bridge.sv,$(FOUR_STATE_PLANT)/speed_bridge.sv,$(CHIP_SOURCES))" \
	    > $(FOUR_STATE_PLANT)/make.log 2>&1; \
	then echo "four-state-planted: FAIL (the missing reset was not seen)"; exit 1; fi
	@if grep -q 'ERROR unknown value on bridge.core_frame_start' $(FOUR_STATE_PLANT)/chip/run.log; then \
	    echo "four-state-planted: PASS ($$(grep -m1 'ERROR unknown value on bridge.core_frame_start' $(FOUR_STATE_PLANT)/chip/run.log))"; \
	else tail -5 $(FOUR_STATE_PLANT)/make.log; echo "four-state-planted: FAIL (bridge.core_frame_start not named)"; exit 1; fi

# The signal list must be refused when one unit output is left out of it
four-state-list-planted:
	@mkdir -p $(FOUR_STATE_BUILD)/list_planted
	@grep -v '^memory.port3 sdram_clock' $(FOUR_STATE_LIST) > $(FOUR_STATE_BUILD)/list_planted/signals.txt
	@if $(PYTHON) scripts/four_state_checks.py --list $(FOUR_STATE_BUILD)/list_planted/signals.txt \
	    --output $(FOUR_STATE_BUILD)/list_planted/four_state_checks.svh > $(FOUR_STATE_BUILD)/list_planted/checks.log 2>&1; \
	then echo "four-state-list-planted: FAIL (the short list was taken)"; exit 1; fi
	@if grep -q 'memory.port3.write_pop (sdram_write_port) is neither checked nor listed as data' \
	    $(FOUR_STATE_BUILD)/list_planted/checks.log; then \
	    echo "four-state-list-planted: PASS ($$(grep -c 'neither checked' $(FOUR_STATE_BUILD)/list_planted/checks.log) outputs of memory.port3 unlisted)"; \
	else cat $(FOUR_STATE_BUILD)/list_planted/checks.log; echo "four-state-list-planted: FAIL"; exit 1; fi
