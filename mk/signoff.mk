# Sign-off reports of the committed seed's routed run: clock-domain crossings and I/O budgets

.PHONY: crossings crossings-document crossings-planted io-budgets io-budgets-document io-budgets-planted

# The routed run and the netlist it was made from. Both can be pointed at a run made
# elsewhere, for example PNR_RUN=<folder>/seed_1 CROSSING_NETLIST=<folder>/fpga_top.json.
PNR_RUN ?= $(FPGA_BUILD)/seed_$(PNR_SEED)
CROSSING_NETLIST ?= $(FPGA_BUILD)/fpga_top.json
CROSSINGS := $(BUILD)/crossings
CROSSING_DESIGN := tests/cases/crossings/fpga_top.json
SIGNOFF_COMMIT = $(shell git rev-parse --short HEAD)
SIGNOFF_RUN ?= seed $(PNR_SEED) of make pnr, netlist of commit $(SIGNOFF_COMMIT)

# The routed report is not a prerequisite, so a missing run fails here instead of
# starting a full place and route
crossings: $(CROSSING_NETLIST)
	$(PYTHON) scripts/crossing_report.py --netlist $(CROSSING_NETLIST) --design $(CROSSING_DESIGN) \
	    --report $(PNR_RUN)/report.json --output $(CROSSINGS) \
	    --run "make crossings, routed run: $(SIGNOFF_RUN)"

crossings-document: $(CROSSING_NETLIST)
	$(PYTHON) scripts/crossing_report.py --netlist $(CROSSING_NETLIST) --design $(CROSSING_DESIGN) \
	    --report $(PNR_RUN)/report.json --output $(CROSSINGS) --document doc/clock_reset_plan.rst \
	    --run "make crossings-document, routed run: $(SIGNOFF_RUN)"

# A small design with every library crossing must pass with its routed delays, and the same
# design with one register moved straight across the clocks must fail on it
CROSSINGS_PLANTED := $(BUILD)/crossings_planted
CROSSING_CASE := tests/cases/crossings
CROSSING_SMALL_SOURCES := fpga/lib/chip_sync.sv fpga/lib/block_ram_array.sv \
    fpga/lib/chip_sram_2p_dual_clock.sv rtl/core/cdc_fifo.sv rtl/core/cdc_handshake.sv \
    rtl/core/pulse_sync.sv $(CROSSING_CASE)/crossing_small.sv

crossings-planted: scripts/crossing_report.py $(CROSSING_SMALL_SOURCES)
	@rm -rf $(CROSSINGS_PLANTED) && mkdir -p $(CROSSINGS_PLANTED)
	@for variant in clean planted; do \
	    define=$$([ $$variant = planted ] && echo -DPLANT_DIRECT); \
	    TMPDIR=/tmp $(YOSYS) -q -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	        read_slang $$define -v $(YOSYS_DATDIR)/ecp5/cells_bb.v --top crossing_small \
	        $(CROSSING_SMALL_SOURCES); synth_ecp5 -top crossing_small -json $(CROSSINGS_PLANTED)/$$variant.json" \
	        || { echo "crossings-planted: FAIL, synthesis of $$variant"; exit 1; }; \
	done
	@$(NEXTPNR) $(NEXTPNR_DEVICE) --json $(CROSSINGS_PLANTED)/clean.json --lpf $(CROSSING_CASE)/crossing_small.lpf \
	    --report $(CROSSINGS_PLANTED)/report.json --detailed-timing-report \
	    --log $(CROSSINGS_PLANTED)/nextpnr.log -q > /dev/null 2>&1 \
	    || { echo "crossings-planted: FAIL, nextpnr on the clean design"; exit 1; }
	@$(PYTHON) scripts/crossing_report.py --netlist $(CROSSINGS_PLANTED)/clean.json \
	    --design $(CROSSING_CASE)/crossing_small.json --report $(CROSSINGS_PLANTED)/report.json \
	    --output $(CROSSINGS_PLANTED)/clean > $(CROSSINGS_PLANTED)/clean.log \
	    || { cat $(CROSSINGS_PLANTED)/clean.log; echo "crossings-planted: FAIL, the clean design failed"; exit 1; }
	@if $(PYTHON) scripts/crossing_report.py --netlist $(CROSSINGS_PLANTED)/planted.json \
	        --design $(CROSSING_CASE)/crossing_small.json --output $(CROSSINGS_PLANTED)/planted \
	        > $(CROSSINGS_PLANTED)/planted.log; then \
	    echo "crossings-planted: FAIL, the direct crossing passed"; exit 1; fi
	@grep -q "unsynchronized crossing from a to b at .*(count\[" $(CROSSINGS_PLANTED)/planted.log \
	    || { cat $(CROSSINGS_PLANTED)/planted.log; echo "crossings-planted: FAIL, it failed for another reason"; exit 1; }
	@echo "crossings-planted: PASS, $$(grep -c unsynchronized $(CROSSINGS_PLANTED)/planted.log) bits of the direct crossing rejected, the clean design passed with routed delays"

# I/O budgets: the routed run gives where each pin's register sits, the PLL phases and the
# output enables that come through the fabric, and tests/cases/io_budget/parts.json the rest
IO_BUDGETS := $(BUILD)/io_budgets
IO_PARTS := tests/cases/io_budget/parts.json

io-budgets:
	$(PYTHON) scripts/io_budget.py --parts $(IO_PARTS) --routed $(PNR_RUN)/routed.json \
	    --report $(PNR_RUN)/report.json --output $(IO_BUDGETS)

io-budgets-document:
	$(PYTHON) scripts/io_budget.py --parts $(IO_PARTS) --routed $(PNR_RUN)/routed.json \
	    --report $(PNR_RUN)/report.json --output $(IO_BUDGETS) --document doc/io_budgets.rst \
	    --run "make io-budgets-document, routed run: $(SIGNOFF_RUN)"

# One pin of each interface on the real sites, placed and routed small. A tAC raised past the
# read window must add a negative margin that the committed figures do not have, and a
# figure taken out must be reported missing.
IO_BUDGETS_PLANTED := $(BUILD)/io_budgets_planted
IO_CELL_SOURCES := fpga/lib/chip_pll.sv fpga/lib/chip_clock_mux.sv fpga/lib/chip_pad_input.sv \
    fpga/lib/chip_pad_output.sv fpga/lib/chip_pad_bidir.sv fpga/lib/chip_ddr_out.sv \
    fpga/lib/chip_lvds_rx7.sv tests/cases/io_budget/io_cells.sv

io-budgets-planted: scripts/io_budget.py $(IO_PARTS) $(IO_CELL_SOURCES)
	@rm -rf $(IO_BUDGETS_PLANTED) && mkdir -p $(IO_BUDGETS_PLANTED)
	@TMPDIR=/tmp $(YOSYS) -q -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
	    read_slang -v $(YOSYS_DATDIR)/ecp5/cells_bb.v --top io_cells $(IO_CELL_SOURCES); \
	    synth_ecp5 -top io_cells -json $(IO_BUDGETS_PLANTED)/io_cells.json" \
	    || { echo "io-budgets-planted: FAIL, synthesis"; exit 1; }
	@$(NEXTPNR) $(NEXTPNR_DEVICE) --json $(IO_BUDGETS_PLANTED)/io_cells.json \
	    --lpf tests/cases/io_budget/io_cells.lpf --report $(IO_BUDGETS_PLANTED)/report.json \
	    --detailed-timing-report --write $(IO_BUDGETS_PLANTED)/routed.json \
	    --log $(IO_BUDGETS_PLANTED)/nextpnr.log -q > /dev/null 2>&1; \
	    test -s $(IO_BUDGETS_PLANTED)/report.json || { echo "io-budgets-planted: FAIL, nextpnr wrote no report"; exit 1; }
	@sed 's/"sdram_tac": {"value": 5.4,/"sdram_tac": {"value": 6.4,/' $(IO_PARTS) > $(IO_BUDGETS_PLANTED)/slow_part.json
	@grep -v '"sdram_toh"' $(IO_PARTS) > $(IO_BUDGETS_PLANTED)/missing_figure.json
	@sed 's/"sdram_thz": {"value": 5.4,/"sdram_thz": {"value": 11.0,/' $(IO_PARTS) > $(IO_BUDGETS_PLANTED)/late_release.json
	@for variant in committed slow_part missing_figure late_release; do \
	    parts=$$([ $$variant = committed ] && echo $(IO_PARTS) || echo $(IO_BUDGETS_PLANTED)/$$variant.json); \
	    $(PYTHON) scripts/io_budget.py --parts $$parts --routed $(IO_BUDGETS_PLANTED)/routed.json \
	        --report $(IO_BUDGETS_PLANTED)/report.json --output $(IO_BUDGETS_PLANTED)/$$variant --partial \
	        > $(IO_BUDGETS_PLANTED)/$$variant.log; echo $$? > $(IO_BUDGETS_PLANTED)/$$variant.status; \
	done
	@if grep -q "Read data setup" $(IO_BUDGETS_PLANTED)/committed.log; then \
	    echo "io-budgets-planted: FAIL, the committed figures already fail the read setup"; exit 1; fi
	@grep -q "^io-budgets: SDRAM, Read data setup: margin -" $(IO_BUDGETS_PLANTED)/slow_part.log \
	    && [ "$$(cat $(IO_BUDGETS_PLANTED)/slow_part.status)" != 0 ] \
	    || { cat $(IO_BUDGETS_PLANTED)/slow_part.log; echo "io-budgets-planted: FAIL, the slow part passed"; exit 1; }
	@grep -q "figure sdram_toh is missing" $(IO_BUDGETS_PLANTED)/missing_figure.log \
	    && [ "$$(cat $(IO_BUDGETS_PLANTED)/missing_figure.status)" != 0 ] \
	    || { cat $(IO_BUDGETS_PLANTED)/missing_figure.log; echo "io-budgets-planted: FAIL, the missing figure passed"; exit 1; }
	@grep -q "^io-budgets: SDRAM, READ to WRITE turnaround: margin -" $(IO_BUDGETS_PLANTED)/late_release.log \
	    && [ "$$(cat $(IO_BUDGETS_PLANTED)/late_release.status)" != 0 ] \
	    || { cat $(IO_BUDGETS_PLANTED)/late_release.log; echo "io-budgets-planted: FAIL, the late DQ release passed"; exit 1; }
	@echo "io-budgets-planted: PASS, a tAC of 6.4 ns gives a negative read setup margin, a tHZ of 11 ns a negative turnaround and a missing tOH is reported"

# Reset crossings of the synthesized design: every register cleared asynchronously that feeds
# a register of the same clock with other resets must be in the accepted list
.PHONY: check-reset-crossings check-reset-crossings-planted reset-crossings-document
RESET_CROSSINGS_PLANTED := $(BUILD)/reset_crossings_planted
RESET_CROSSING_CASE := tests/cases/reset_crossings

check-reset-crossings: $(FPGA_BUILD)/fpga_top.json
	$(PYTHON) scripts/reset_crossings.py --netlist $(FPGA_BUILD)/fpga_top.json --design $(CROSSING_DESIGN) \
	    > $(FPGA_BUILD)/reset_crossings.txt || { cat $(FPGA_BUILD)/reset_crossings.txt; exit 1; }
	@tail -1 $(FPGA_BUILD)/reset_crossings.txt

reset-crossings-document: $(FPGA_BUILD)/fpga_top.json
	$(PYTHON) scripts/reset_crossings.py --netlist $(FPGA_BUILD)/fpga_top.json --design $(CROSSING_DESIGN) \
	    --document doc/clock_reset_plan.rst --run "make reset-crossings-document, netlist of commit $$(git rev-parse --short HEAD)"

# The small case passes with the counter on its event's reset and fails with it on another
check-reset-crossings-planted: scripts/reset_crossings.py $(RESET_CROSSING_CASE)/reset_small.sv
	@rm -rf $(RESET_CROSSINGS_PLANTED) && mkdir -p $(RESET_CROSSINGS_PLANTED)
	@for variant in clean planted; do \
	    define=$$([ $$variant = planted ] && echo -DPLANT_OTHER_RESET); \
	    TMPDIR=/tmp $(YOSYS) -q -p "read_slang $$define --top reset_small $(RESET_CROSSING_CASE)/reset_small.sv; \
	        synth_ecp5 -top reset_small -json $(RESET_CROSSINGS_PLANTED)/$$variant.json" \
	        || { echo "check-reset-crossings-planted: FAIL, synthesis of $$variant"; exit 1; }; \
	done
	@$(PYTHON) scripts/reset_crossings.py --netlist $(RESET_CROSSINGS_PLANTED)/clean.json \
	    --design $(RESET_CROSSING_CASE)/reset_small.json > $(RESET_CROSSINGS_PLANTED)/clean.log \
	    || { cat $(RESET_CROSSINGS_PLANTED)/clean.log; echo "check-reset-crossings-planted: FAIL, the clean case failed"; exit 1; }
	@if $(PYTHON) scripts/reset_crossings.py --netlist $(RESET_CROSSINGS_PLANTED)/planted.json \
	        --design $(RESET_CROSSING_CASE)/reset_small.json > $(RESET_CROSSINGS_PLANTED)/planted.log; then \
	    echo "check-reset-crossings-planted: FAIL, the counter on another reset passed"; exit 1; fi
	@grep -q "^NEW      fast   reset    reset_small -> reset_small: 1 source and 8 destination registers, reset from hold_a" \
	    $(RESET_CROSSINGS_PLANTED)/planted.log \
	    || { cat $(RESET_CROSSINGS_PLANTED)/planted.log; echo "check-reset-crossings-planted: FAIL, it failed for another reason"; exit 1; }
	@echo "check-reset-crossings-planted: PASS, the counter on another reset was rejected, the clean case passed"
