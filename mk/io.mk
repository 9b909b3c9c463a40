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
