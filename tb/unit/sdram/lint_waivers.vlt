`verilator_config
// The controller's rst_n and its synchronized copy for the pins are each used
// as an asynchronous reset and, on purpose, as synchronous data
lint_off -rule SYNCASYNCNET -file "*/sdram_controller.sv"
