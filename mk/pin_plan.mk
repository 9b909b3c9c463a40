# Pin and bank plan tables, generated from the pin plan, the LPF, the RTL's I/O cells and iodb.json

.PHONY: pin-plan-table check-pin-plan check-pin-plan-planted
pin-plan-table:
	$(PYTHON) scripts/pin_plan_table.py --write

check-pin-plan:
	$(PYTHON) scripts/pin_plan_table.py

# Two plants: a hand edit of a committed table row, and an LPF drive change that leaves the
# committed tables stale. Each must be rejected as a difference from a fresh generation.
PIN_PLAN_PLANTED := $(BUILD)/pin_plan_planted

check-pin-plan-planted:
	@rm -rf $(PIN_PLAN_PLANTED) && mkdir -p $(PIN_PLAN_PLANTED)
	sed 's|^adc_dco         N6/N7 |adc_dco         N7/N6 |' doc/pin_plan.rst > $(PIN_PLAN_PLANTED)/edited.rst
	@cmp -s doc/pin_plan.rst $(PIN_PLAN_PLANTED)/edited.rst \
	    && { echo "check-pin-plan-planted: FAIL, the table edit did not apply"; exit 1; } || true
	sed 's|^IOBUF PORT "led\[0\]" IO_TYPE=LVCMOS33 DRIVE=4;|IOBUF PORT "led[0]" IO_TYPE=LVCMOS33 DRIVE=8;|' \
	    fpga/echo_generator.lpf > $(PIN_PLAN_PLANTED)/changed.lpf
	@cmp -s fpga/echo_generator.lpf $(PIN_PLAN_PLANTED)/changed.lpf \
	    && { echo "check-pin-plan-planted: FAIL, the LPF edit did not apply"; exit 1; } || true
	@if $(PYTHON) scripts/pin_plan_table.py --document $(PIN_PLAN_PLANTED)/edited.rst \
	        > $(PIN_PLAN_PLANTED)/edited.log 2>&1; then \
	    echo "check-pin-plan-planted: FAIL, the edited table passed"; exit 1; fi
	@grep -q "^-adc_dco *N7/N6" $(PIN_PLAN_PLANTED)/edited.log \
	    || { cat $(PIN_PLAN_PLANTED)/edited.log; echo "check-pin-plan-planted: FAIL, the edited table failed for another reason"; exit 1; }
	@if $(PYTHON) scripts/pin_plan_table.py --lpf $(PIN_PLAN_PLANTED)/changed.lpf \
	        > $(PIN_PLAN_PLANTED)/changed.log 2>&1; then \
	    echo "check-pin-plan-planted: FAIL, the stale table passed"; exit 1; fi
	@grep -q "^+led\[0\] .*DRIVE=8" $(PIN_PLAN_PLANTED)/changed.log \
	    || { cat $(PIN_PLAN_PLANTED)/changed.log; echo "check-pin-plan-planted: FAIL, the stale table failed for another reason"; exit 1; }
	@echo "check-pin-plan-planted: PASS, the edited table and the stale table were both rejected"
