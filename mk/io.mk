# Capture and replay units: lint and unit testbenches

IO_BUILD := $(BUILD)/io
IO_PLANT ?=

.PHONY: check-io check-io-planted

# make check-io IO_PLANT=latency runs the same checks on a copy with that bug planted
check-io:
	$(PYTHON) tb/unit/io/run_io.py --build $(IO_BUILD)/$(if $(IO_PLANT),plant_$(IO_PLANT),main) \
	    $(if $(IO_PLANT),--plant $(IO_PLANT))

check-io-planted:
	$(PYTHON) tb/unit/io/run_io.py --build $(IO_BUILD)/planted --all-plants

# The replay reader from before it numbered frames by their FRAME token, taken from the commit
# ahead of that fix, must fail the aborted_grants scenario on both of its faults
IO_OLD_READER_COMMIT := 06c425b603b63bed248949fadea932b956429d13^
IO_OLD_READER := $(IO_BUILD)/old_reader
IO_READER_TB_SOURCES := tb/unit/io/replay_reader_tb.sv rtl/lib/chip_sync.sv rtl/core/cdc_handshake.sv \
                        rtl/core/cdc_fifo.sv rtl/lib/chip_sram_2p_dual_clock.sv

.PHONY: check-io-old-reader
check-io-old-reader:
	@rm -rf $(IO_OLD_READER)
	@mkdir -p $(IO_OLD_READER)
	@git show $(IO_OLD_READER_COMMIT):rtl/io/replay_reader.sv > $(IO_OLD_READER)/replay_reader.sv \
	    || { echo "check-io-old-reader: FAIL, commit $(IO_OLD_READER_COMMIT) is not in this clone"; exit 1; }
	@$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-WIDTH -Wno-UNUSED --top-module replay_reader_tb \
	    -Mdir $(IO_OLD_READER)/obj $(IO_OLD_READER)/replay_reader.sv $(IO_READER_TB_SOURCES) \
	    > $(IO_OLD_READER)/build.log 2>&1 \
	    || { tail -20 $(IO_OLD_READER)/build.log; echo "check-io-old-reader: FAIL, build"; exit 1; }
	@$(IO_OLD_READER)/obj/Vreplay_reader_tb +scenario=aborted_grants > $(IO_OLD_READER)/run.log 2>&1; \
	grep -E "^dac cycle|chirps arrived|window missed" $(IO_OLD_READER)/run.log; \
	if grep -q "^FAIL replay_reader aborted_grants" $(IO_OLD_READER)/run.log && \
	   grep -q "FRAME 62 has sequence number" $(IO_OLD_READER)/run.log && \
	   grep -q "4 chirps arrived whole, expected 5" $(IO_OLD_READER)/run.log && \
	   ! grep -q "window missed" $(IO_OLD_READER)/run.log; then \
	    echo "check-io-old-reader: PASS, the old reader skips a sequence number and loses frame 64 to the stale request"; \
	else echo "check-io-old-reader: FAIL, aborted_grants did not catch the old reader"; exit 1; fi
