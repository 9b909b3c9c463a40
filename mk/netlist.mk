# Netlist smoke test: the synthesized fpga_top in the top-level testbench

NETLIST_BUILD := $(BUILD)/netlist
NETLIST_TEST ?= pedestrian
NETLIST_JOBS ?= 4
NETLIST_WALL_LIMIT ?= 6h
NETLIST_CELLS := $(YOSYS_DATDIR)/ecp5/common_sim.vh $(YOSYS_DATDIR)/ecp5/ccu2c_sim.vh

.PHONY: netlist-smoke netlist-smoke-planted
.PRECIOUS: $(NETLIST_BUILD)/%/fpga_top.v $(NETLIST_BUILD)/%/models.txt $(NETLIST_BUILD)/%/Vtb_top

# Verilog netlist from the JSON that place and route reads. The PLL model's lock time
# is a simulation parameter that synthesis drops, so it is put back at the value of
# the chip_pll binding. The yosys TRELLIS_IO model compares T with z, which Verilator
# takes for a tristate at the top level and refuses, so the I/O cells go back to the
# IB, OB and BB they were made from, and opt_clean joins the wires that techmap put
# between them and the pins.
NETLIST_LOCK_TIME_NS ?= 10000

$(NETLIST_BUILD)/%/fpga_top.v: $(NETLIST_BUILD)/%/fpga_top.json scripts/netlist_io_map.v
	$(YOSYS) -q -l $(@D)/write.log -p "read_json $<; \
	    setparam -set LOCK_TIME_NS $(NETLIST_LOCK_TIME_NS) t:EHXPLLL; \
	    delete t:\$$scopeinfo; \
	    techmap -map scripts/netlist_io_map.v t:TRELLIS_IO; \
	    opt_clean; \
	    tee -q -o $(@D)/cells.txt stat; \
	    write_verilog -noattr $@.partial"
	mv $@.partial $@

$(NETLIST_BUILD)/clean/fpga_top.json: $(FPGA_BUILD)/fpga_top.json
	@mkdir -p $(@D)
	ln -sf $(abspath $<) $@

# Planted fault: the LUT4 in front of the register of DAC data bit 5 (I) inverted
$(NETLIST_BUILD)/planted/fpga_top.json: $(FPGA_BUILD)/fpga_top.json scripts/netlist_sim.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/netlist_sim.py plant --json $< --out $@.partial --bit 5 --port D0 | tee $(@D)/plant.txt
	mv $@.partial $@

# The yosys library models its own cells, fpga/sim the hard blocks that it has only as
# port lists (block RAM, multipliers, PLLs, clock muxes and dividers, the DDR cells)
# and the I/O buffers
$(NETLIST_BUILD)/%/models.txt: $(NETLIST_BUILD)/%/fpga_top.v scripts/netlist_sim.py
	$(PYTHON) scripts/netlist_sim.py models --stat $(@D)/cells.txt --yosys-cells $(NETLIST_CELLS) --primitives fpga/sim \
	    > $@.partial 2> $(@D)/models_by_cell.txt || { cat $(@D)/models_by_cell.txt; exit 1; }
	mv $@.partial $@

# The RTL builds' testbench with TB_NETLIST, which leaves out every check that follows
# the design's hierarchy. NO_INCLUDES keeps the yosys library to its own cells.
NETLIST_VERILATOR_FLAGS = $(subst -j 8,-j $(NETLIST_JOBS),$(TB_VERILATOR_FLAGS)) +define+TB_NETLIST +define+NO_INCLUDES

$(NETLIST_BUILD)/%/Vtb_top: $(NETLIST_BUILD)/%/fpga_top.v $(NETLIST_BUILD)/%/models.txt $(TB_SOURCES) $(TB_INCLUDES) \
                            $(TB_CPP) mk/netlist.mk mk/tb.mk
	@for file in $$(cat $(@D)/models.txt) $(TB_SOURCES) $(TB_INCLUDES) $(MODEL_LIBRARY_SOURCES); do \
	    test -f $$file || { echo "netlist: missing $$file"; exit 1; }; done
	rm -rf $(@D)/obj
	@start=$$(date +%s); \
	$(VERILATOR) $(NETLIST_VERILATOR_FLAGS) -Mdir $(@D)/obj -o Vtb_top $$(cat $(@D)/models.txt) $< \
	    $(TB_SOURCES) $(TB_CPP) > $(@D)/build.log 2>&1 \
	    || { tail -30 $(@D)/build.log; echo "netlist: build FAIL, see $(@D)/build.log"; exit 1; }; \
	echo "netlist: built $@ in $$(( $$(date +%s) - start )) s" | tee -a $(@D)/build.log
	mv $(@D)/obj/Vtb_top $@

# One test, which passes only on the testbench's PASS line and a nonzero count of
# DAC samples compared with the model
define netlist_run
	@echo "$(2): $(NETLIST_TEST) on the netlist of $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl fpga || echo ' with local changes')"
	@start=$$(date +%s); \
	timeout $(NETLIST_WALL_LIMIT) $(1) $(TB_RUN_FLAGS) +TIMEOUT_US=$(TB_TIMEOUT_US) +TEST=$(NETLIST_TEST) \
	    > $(dir $(1))$(NETLIST_TEST).log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(dir $(1))$(NETLIST_TEST).status
endef

netlist-smoke: $(NETLIST_BUILD)/clean/Vtb_top
	$(call netlist_run,$<,netlist-smoke)
	@log=$(NETLIST_BUILD)/clean/$(NETLIST_TEST).log; read code seconds < $(NETLIST_BUILD)/clean/$(NETLIST_TEST).status; \
	compared=$$(sed -n 's/.*summary:.* \([0-9][0-9]*\) samples compared.*/\1/p' $$log); \
	grep -E "netlist build|summary:|DAC stream digest|simulated .* us" $$log | sed 's/^[0-9]* ps //'; \
	if [ "$$code" -eq 0 ] && grep -q "^PASS $(NETLIST_TEST)$$" $$log && grep -q "netlist build" $$log && \
	   [ -n "$$compared" ] && [ "$$compared" -gt 0 ]; then \
	    echo "netlist-smoke: PASS ($(NETLIST_TEST), $$compared DAC samples match the model, $$seconds s wall)"; \
	else \
	    grep -m3 -E "ERROR|FAIL|Error" $$log | cut -c1-160; \
	    echo "netlist-smoke: FAIL ($(NETLIST_TEST), exit $$code, $${compared:-no} samples compared, see $$log)"; exit 1; \
	fi

# The same run on the planted netlist must fail on a DAC sample
netlist-smoke-planted: $(NETLIST_BUILD)/planted/Vtb_top
	$(call netlist_run,$<,netlist-smoke-planted)
	@log=$(NETLIST_BUILD)/planted/$(NETLIST_TEST).log; read code seconds < $(NETLIST_BUILD)/planted/$(NETLIST_TEST).status; \
	cat $(NETLIST_BUILD)/planted/plant.txt; \
	if grep -q "^FAIL $(NETLIST_TEST)" $$log && grep -q "ERROR DAC cycle" $$log; then \
	    echo "netlist-smoke-planted: PASS (caught after $$seconds s: $$(grep -m1 'ERROR DAC cycle' $$log | cut -c1-110))"; \
	else \
	    tail -5 $$log; \
	    echo "netlist-smoke-planted: FAIL (the inverted LUT was not caught as a DAC mismatch, exit $$code)"; exit 1; \
	fi
