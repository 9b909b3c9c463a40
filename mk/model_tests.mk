# Unit tests of the bit-exact model, and the same tests on copies with planted faults
#
#   make check-model-tests            the tests on model/src
#   make check-model-tests-planted    passes only if the tests fail on every planted copy
#   MODEL_TESTS_NAMES="a b"           run only the tests named

MODEL_TESTS_BUILD ?= $(BUILD)/model_tests
MODEL_TESTS_FLAGS := -O2 -std=c++17 -Wall
MODEL_TESTS_SOURCES := $(sort $(wildcard model/tests/*.cpp))
MODEL_TESTS_HEADERS := $(wildcard model/tests/*.hpp)
MODEL_TESTS_PROGRAM := $(MODEL_TESTS_BUILD)/model_tests
MODEL_TESTS_NAMES ?=

.PHONY: check-model-tests check-model-tests-planted

$(MODEL_TESTS_PROGRAM): $(MODEL_TESTS_SOURCES) $(MODEL_TESTS_HEADERS) $(MODEL_SOURCES) $(MODEL_HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(MODEL_TESTS_FLAGS) $(MODEL_CFLAGS) -Imodel/tests $(MODEL_TESTS_SOURCES) $(MODEL_SOURCES) -o $@

# Run a test program ($1) and give the verdict of check $2
define model_tests_verdict
	$(1) --work $(dir $(1))work $(MODEL_TESTS_NAMES) > $(dir $(1))run.log 2>&1; status=$$?; \
	cat $(dir $(1))run.log; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(dir $(1))run.log | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$summary" | grep -q ', 0 failed$$'; then \
		echo "$(2): PASS ($$summary)"; \
	else \
		echo "$(2): FAIL ($${summary:-no summary, exit $$status})"; exit 1; \
	fi
endef

check-model-tests:
	@mkdir -p $(MODEL_TESTS_BUILD)/work
	@$(MAKE) --no-print-directory $(MODEL_TESTS_PROGRAM) > $(MODEL_TESTS_BUILD)/build.log 2>&1 \
		|| { tail -n 20 $(MODEL_TESTS_BUILD)/build.log; echo "check-model-tests: FAIL (build)"; exit 1; }
	@$(call model_tests_verdict,$(MODEL_TESTS_PROGRAM),check-model-tests)

# Every fault of model/tests/plants.txt, each in its own copy of model/src, must fail
# at least one test. MODEL_TESTS_PLANTS names another list, for example with one fault
# to try.
MODEL_TESTS_PLANTED := $(MODEL_TESTS_BUILD)/planted
MODEL_TESTS_PLANTS ?= model/tests/plants.txt
MODEL_TESTS_PLANT_NAMES = $(shell sed -n 's/^\([A-Za-z0-9_]*\) | .*/\1/p' $(MODEL_TESTS_PLANTS))

check-model-tests-planted:
	@rm -rf $(MODEL_TESTS_PLANTED); total=0; caught=0; \
	for name in $(MODEL_TESTS_PLANT_NAMES); do \
		total=$$((total + 1)); copy=$(MODEL_TESTS_PLANTED)/$$name; mkdir -p $$copy/work; \
		if ! $(PYTHON) model/tests/plant.py --source model/src --out $$copy/src \
			--plants $(MODEL_TESTS_PLANTS) --name $$name > $$copy/plant.log 2>&1; then \
			cat $$copy/plant.log; echo "plant $$name: could not be planted"; continue; \
		fi; \
		if ! $(CXX) $(MODEL_TESTS_FLAGS) -Imodel/include -I$$copy/src -Imodel/tests \
			$(MODEL_TESTS_SOURCES) $(addprefix $$copy/src/,$(notdir $(MODEL_SOURCES))) -o $$copy/model_tests \
			> $$copy/build.log 2>&1; then \
			tail -n 20 $$copy/build.log; echo "plant $$name: the planted copy does not build"; continue; \
		fi; \
		$$copy/model_tests --work $$copy/work > $$copy/run.log 2>&1; \
		summary=$$(grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $$copy/run.log | tail -n 1); \
		if [ -n "$$summary" ]; then \
			caught=$$((caught + 1)); \
			echo "plant $$name: caught by $$(grep -E ': FAIL$$' $$copy/run.log | sed 's/: FAIL$$//' | tr '\n' ' ')($$summary)"; \
		else \
			tail -n 5 $$copy/run.log; echo "plant $$name: NOT caught"; \
		fi; \
	done; \
	if [ $$total -gt 0 ] && [ $$caught -eq $$total ]; then \
		echo "check-model-tests-planted: PASS (all $$total planted faults caught)"; \
	else \
		echo "check-model-tests-planted: FAIL ($$((total - caught)) of $$total planted faults not caught)"; exit 1; \
	fi
