# RTL against the bit-exact model: dac_output and adc_capture on fixed random seeds
#
#   make check-dac-model-compare        dac_output with a scripted replay stream
#   make check-capture-model-compare    adc_capture with an always-ready token port
#   make check-compare-planted          every bug in tb/unit/compare/plants.txt must fail its check
#   COMPARE_PLANT=name                  either check on a copy of the RTL with that bug planted

COMPARE_BUILD := $(BUILD)/compare
COMPARE_FIRST ?= 1
COMPARE_SEEDS ?= 400
COMPARE_JOBS ?= 8
COMPARE_PLANT ?=
COMPARE_RUN = $(PYTHON) tb/unit/compare/run_compare.py --model-sources $(MODEL_SOURCES) \
	--model-cflags "$(MODEL_CFLAGS)" --first $(COMPARE_FIRST) --count $(COMPARE_SEEDS) --jobs $(COMPARE_JOBS)
COMPARE_PLANT_FLAGS = $(if $(COMPARE_PLANT),--plant $(COMPARE_PLANT))

.PHONY: check-dac-model-compare check-capture-model-compare check-compare-planted

check-dac-model-compare:
	@$(COMPARE_RUN) --unit dac --build $(COMPARE_BUILD)/dac$(if $(COMPARE_PLANT),_$(COMPARE_PLANT)) \
		$(COMPARE_PLANT_FLAGS)

check-capture-model-compare:
	@$(COMPARE_RUN) --unit capture --build $(COMPARE_BUILD)/capture$(if $(COMPARE_PLANT),_$(COMPARE_PLANT)) \
		$(COMPARE_PLANT_FLAGS)

check-compare-planted:
	@$(COMPARE_RUN) --all-plants --build $(COMPARE_BUILD)/planted
