# Planted faults: each row of tests/mutants.csv must make its check fail

.PHONY: check-mutants
check-mutants:
	$(PYTHON) scripts/mutants.py run
