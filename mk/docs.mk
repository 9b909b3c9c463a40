# Documents parse cleanly

.PHONY: check-docs check-docs-planted
check-docs:
	$(PYTHON) scripts/check_docs.py

# A table with a cell in the column margin must be rejected
check-docs-planted:
	@rm -rf $(BUILD)/docs_planted && mkdir -p $(BUILD)/docs_planted/doc $(BUILD)/docs_planted/scripts
	cp scripts/check_docs.py $(BUILD)/docs_planted/scripts/
	cp tests/cases/docs_bad_table.rst $(BUILD)/docs_planted/doc/
	@if $(PYTHON) $(BUILD)/docs_planted/scripts/check_docs.py > $(BUILD)/docs_planted/run.log 2>&1; then \
	    echo "check-docs-planted: FAIL, the bad table passed"; exit 1; fi
	@grep -q "Malformed table" $(BUILD)/docs_planted/run.log \
	    || { cat $(BUILD)/docs_planted/run.log; echo "check-docs-planted: FAIL, it failed for another reason"; exit 1; }
	@echo "check-docs-planted: PASS, the bad table was rejected"
