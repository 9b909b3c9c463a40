# Unit tests of the bit-exact model, and the same tests on a copy with a planted fault
#
#   make check-model-tests            the tests on model/src
#   make check-model-tests-planted    passes only if the tests fail on the planted copy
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

# The planted fault: a chirp due on the last sample of the chirp before it
# plays instead of being skipped. Another fault can be given on the command
# line, for example the capture's early trigger rule with
#   MODEL_TESTS_PLANT_REPLACE='} else if (cycle < window_end) {'
#   MODEL_TESTS_PLANT_WITH='} else if (cycle + 1 < window_end) {'
MODEL_TESTS_PLANTED := $(MODEL_TESTS_BUILD)/planted
MODEL_TESTS_PLANT_FILE ?= frames.cpp
MODEL_TESTS_PLANT_REPLACE ?= entry.due > busy_until
MODEL_TESTS_PLANT_WITH ?= entry.due >= busy_until
MODEL_TESTS_PLANTED_SOURCES := $(addprefix $(MODEL_TESTS_PLANTED)/src/,$(notdir $(MODEL_SOURCES)))

check-model-tests-planted:
	@rm -rf $(MODEL_TESTS_PLANTED) && mkdir -p $(MODEL_TESTS_PLANTED)/work
	@$(PYTHON) model/tests/plant.py --source model/src --out $(MODEL_TESTS_PLANTED)/src \
		--file '$(MODEL_TESTS_PLANT_FILE)' --replace '$(MODEL_TESTS_PLANT_REPLACE)' --with '$(MODEL_TESTS_PLANT_WITH)' \
		|| { echo "check-model-tests-planted: FAIL (the fault could not be planted)"; exit 1; }
	@$(CXX) $(MODEL_TESTS_FLAGS) -Imodel/include -I$(MODEL_TESTS_PLANTED)/src -Imodel/tests \
		$(MODEL_TESTS_SOURCES) $(MODEL_TESTS_PLANTED_SOURCES) -o $(MODEL_TESTS_PLANTED)/model_tests \
		> $(MODEL_TESTS_PLANTED)/build.log 2>&1 \
		|| { tail -n 20 $(MODEL_TESTS_PLANTED)/build.log; echo "check-model-tests-planted: FAIL (the planted copy does not build)"; exit 1; }
	@$(MODEL_TESTS_PLANTED)/model_tests --work $(MODEL_TESTS_PLANTED)/work > $(MODEL_TESTS_PLANTED)/run.log 2>&1; \
	summary=$$(grep -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(MODEL_TESTS_PLANTED)/run.log | tail -n 1); \
	if [ -n "$$summary" ]; then \
		grep -E ': FAIL$$' $(MODEL_TESTS_PLANTED)/run.log; \
		echo "check-model-tests-planted: PASS (the planted copy fails: $$summary)"; \
	else \
		tail -n 5 $(MODEL_TESTS_PLANTED)/run.log; \
		echo "check-model-tests-planted: FAIL (the tests do not catch the planted fault)"; exit 1; \
	fi
