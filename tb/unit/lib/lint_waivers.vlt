`verilator_config

// Behavioural models: the PLL places edges with real-valued delays and the
// dual-clock SRAM keeps time stamps for its collision check
lint_off -rule PROCASSINIT -file "*/rtl/lib/chip_pll.sv"
lint_off -rule ZERODLY -file "*/rtl/lib/chip_pll.sv"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/lib/chip_pll.sv" -match "*index*"
lint_off -rule PROCASSINIT -file "*/rtl/lib/chip_sram_2p_dual_clock.sv"

// The enable latches of the clock mux feed each other on purpose
lint_off -rule UNOPTFLAT -file "*/rtl/lib/chip_clock_mux.sv"

// Each user takes only part of the generated tables
lint_off -rule UNUSEDPARAM -file "*/rtl/core/echo_tables_pkg.sv"

// Pack test tops leave some outputs open and some bits unused, and their resets
// also reach the crossings' reset synchronizers as data
lint_off -rule UNUSEDSIGNAL -file "*/tests/cases/lib/pack/*"
lint_off -rule PINCONNECTEMPTY -file "*/tests/cases/lib/pack/*"
lint_off -rule SYNCASYNCNET -file "*/tests/cases/lib/pack/*"

// The primitive models follow the vendor port lists, most of which they ignore
lint_off -file "*/fpga/sim/*"
lint_off -rule ZERODLY -file "*/fpga/sim/*"

// Unused primitive outputs, padding bits of the block RAM tiles, and the
// low address bits that pick the bank rather than the word
lint_off -rule PINCONNECTEMPTY -file "*/fpga/lib/*"
lint_off -rule UNUSEDSIGNAL -file "*/fpga/lib/block_ram_array.sv"
lint_off -rule UNUSEDSIGNAL -file "*/fpga/lib/chip_delay_memory.sv" -match "*tap_address*"
