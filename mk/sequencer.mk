# Frame sequencer and speed bridge unit tests
SEQUENCER_BUILD := $(BUILD)/sequencer
SEQUENCER_SEEDS ?= 1 2 3

# SEQUENCER_PLANT=name builds the tests from a copy of the two sources with that planted bug
# (tb/unit/sequencer/plants.txt), to show that the checks catch it.
SEQUENCER_PLANT ?=
SEQUENCER_FILES := frame_sequencer.sv speed_bridge.sv
SEQUENCER_RTL := $(if $(SEQUENCER_PLANT),$(SEQUENCER_BUILD)/plant/$(SEQUENCER_PLANT),rtl/core)
SEQUENCER_TAG := $(if $(SEQUENCER_PLANT),plant_$(SEQUENCER_PLANT),rtl)
SEQUENCER_STAMP := $(if $(SEQUENCER_PLANT),$(SEQUENCER_BUILD)/plant/$(SEQUENCER_PLANT)/planted,\
	$(addprefix rtl/core/,$(SEQUENCER_FILES)))
SEQUENCER_VERILATOR_FLAGS := --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-TIMESCALEMOD \
	-Wno-BLKSEQ -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL

.PHONY: check-sequencer check-sequencer-lint check-sequencer-plants

$(SEQUENCER_BUILD)/plant/%/planted: tb/unit/sequencer/plants.txt tb/unit/core/plant.py \
		$(addprefix rtl/core/,$(SEQUENCER_FILES))
	@rm -rf $(@D) && mkdir -p $(@D) && cp $(addprefix rtl/core/,$(SEQUENCER_FILES)) $(@D)/
	@$(PYTHON) tb/unit/core/plant.py tb/unit/sequencer/plants.txt $* $(@D) > /dev/null
	@touch $@

$(SEQUENCER_BUILD)/$(SEQUENCER_TAG)/Vsequencer_tb: $(SEQUENCER_STAMP) tb/unit/sequencer/sequencer_tb.sv mk/sequencer.mk
	@mkdir -p $(@D)
	@$(VERILATOR) $(SEQUENCER_VERILATOR_FLAGS) --top-module sequencer_tb -Mdir $(@D)/sequencer \
		$(SEQUENCER_RTL)/frame_sequencer.sv tb/unit/sequencer/sequencer_tb.sv > $(@D)/sequencer_build.log 2>&1 \
		|| { tail -20 $(@D)/sequencer_build.log; echo "check-sequencer: FAIL (build of sequencer_tb)"; exit 1; }
	@cp $(@D)/sequencer/Vsequencer_tb $@

$(SEQUENCER_BUILD)/$(SEQUENCER_TAG)/Vspeed_bridge_tb: $(SEQUENCER_STAMP) tb/unit/sequencer/speed_bridge_tb.sv mk/sequencer.mk
	@mkdir -p $(@D)
	@$(VERILATOR) $(SEQUENCER_VERILATOR_FLAGS) --top-module speed_bridge_tb -Mdir $(@D)/bridge \
		$(SEQUENCER_RTL)/speed_bridge.sv tb/unit/sequencer/speed_bridge_tb.sv > $(@D)/bridge_build.log 2>&1 \
		|| { tail -20 $(@D)/bridge_build.log; echo "check-sequencer: FAIL (build of speed_bridge_tb)"; exit 1; }
	@cp $(@D)/bridge/Vspeed_bridge_tb $@

# Both testbenches on every seed; each must print its own PASS line
check-sequencer: $(SEQUENCER_BUILD)/$(SEQUENCER_TAG)/Vsequencer_tb $(SEQUENCER_BUILD)/$(SEQUENCER_TAG)/Vspeed_bridge_tb
	@failed=0; runs=0; \
	for bench in sequencer_tb speed_bridge_tb; do \
		for seed in $(SEQUENCER_SEEDS); do \
			runs=$$((runs + 1)); \
			log=$(SEQUENCER_BUILD)/$(SEQUENCER_TAG)/$${bench}_$$seed.log; \
			timeout 600 $(SEQUENCER_BUILD)/$(SEQUENCER_TAG)/V$$bench +seed=$$seed > $$log 2>&1; \
			if ! grep -q "^$$bench: PASS" $$log; then \
				failed=$$((failed + 1)); \
				echo "$$bench seed $$seed: $$(grep -m1 -E 'ERROR|FAIL' $$log || echo 'no verdict')"; \
			fi; \
		done; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-sequencer: PASS (2 testbenches, $$runs runs)"; \
	else echo "check-sequencer: FAIL ($$failed of $$runs runs failed$(if $(SEQUENCER_PLANT), with $(SEQUENCER_PLANT) planted))"; exit 1; fi

check-sequencer-lint: $(SEQUENCER_STAMP)
	@mkdir -p $(SEQUENCER_BUILD)
	@$(VERILATOR) --lint-only -Wall $(SEQUENCER_RTL)/frame_sequencer.sv --top-module frame_sequencer \
		> $(SEQUENCER_BUILD)/lint.log 2>&1 && \
	$(VERILATOR) --lint-only -Wall $(SEQUENCER_RTL)/speed_bridge.sv --top-module speed_bridge >> $(SEQUENCER_BUILD)/lint.log 2>&1 \
		&& echo "check-sequencer-lint: PASS (frame_sequencer, speed_bridge, -Wall)" \
		|| { cat $(SEQUENCER_BUILD)/lint.log | head -20; echo "check-sequencer-lint: FAIL"; exit 1; }

# Every planted bug must make its check fail
check-sequencer-plants:
	@mkdir -p $(SEQUENCER_BUILD)
	@caught=0; total=0; \
	for entry in $$(grep -v '^#' tb/unit/sequencer/plants.txt | awk 'NF {print $$1 ":" $$2}'); do \
		plant=$${entry%%:*}; check=$${entry#*:}; \
		total=$$((total + 1)); \
		if $(MAKE) --no-print-directory $$check SEQUENCER_PLANT=$$plant > $(SEQUENCER_BUILD)/plant_$$plant.log 2>&1; then \
			echo "missed $$plant"; \
		else \
			caught=$$((caught + 1)); echo "caught $$plant: $$(grep -m1 -E 'ERROR|Warning|FAIL \(|time-out|timed out' $(SEQUENCER_BUILD)/plant_$$plant.log)"; \
		fi; \
	done; \
	if [ $$caught -eq $$total ]; then echo "check-sequencer-plants: PASS ($$caught of $$total caught)"; \
	else echo "check-sequencer-plants: FAIL ($$caught of $$total caught)"; exit 1; fi
