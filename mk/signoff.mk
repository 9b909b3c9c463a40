# Sign-off reports of the committed seed's routed run: clock-domain crossings and I/O budgets

.PHONY: crossings crossings-document crossings-planted io-budgets io-budgets-document io-budgets-planted

# The routed run and the netlist it was made from. Both can be pointed at a run made
# elsewhere, for example PNR_RUN=<folder>/seed_1 CROSSING_NETLIST=<folder>/fpga_top.json.
PNR_RUN ?= $(FPGA_BUILD)/seed_$(PNR_SEED)
CROSSING_NETLIST ?= $(FPGA_BUILD)/fpga_top.json
CROSSINGS := $(BUILD)/crossings
CROSSING_DESIGN := tests/cases/crossings/fpga_top.json
SIGNOFF_COMMIT = $(shell git rev-parse --short HEAD)

# The routed report is not a prerequisite, so a missing run fails here instead of
# starting a full place and route
crossings: $(CROSSING_NETLIST)
	$(PYTHON) scripts/crossing_report.py --netlist $(CROSSING_NETLIST) --design $(CROSSING_DESIGN) \
	    --report $(PNR_RUN)/report.json --output $(CROSSINGS) \
	    --run "make crossings, routed run $(PNR_RUN), commit $(SIGNOFF_COMMIT)"

crossings-document: $(CROSSING_NETLIST)
	$(PYTHON) scripts/crossing_report.py --netlist $(CROSSING_NETLIST) --design $(CROSSING_DESIGN) \
	    --report $(PNR_RUN)/report.json --output $(CROSSINGS) --document doc/clock_reset_plan.rst \
	    --run "make crossings-document on seed $(PNR_SEED), commit $(SIGNOFF_COMMIT)"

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
