# Line coverage

`make coverage` measures the line coverage of rtl/ and the ECP5 bindings in
fpga/lib. It builds the top-level testbench for the chip and the FPGA build
with the sources and flags of the top-level testbench plus Verilator's
`--coverage-line`, runs every top-level test on both builds four at a time,
runs the unit testbenches that Verilator builds with its own main, merges the
data files with `verilator_coverage --write` and writes a table per file to
build/coverage/summary.md. The target fails below 90 % in total, on a failed
run, on a stale exclusion and on a file with procedural code but no data.

The unit testbenches keep their own runners. A wrapper placed first on PATH
adds `--coverage-line` to every `--binary` build and replaces the program
with a script that gives each run its own data file, because the runners
start their programs from the repository root, where every run would
overwrite one coverage.dat.

A line counts once, whatever the number of runs, builds and instances that
reach it, and it counts as covered only when every coverage point on it was
reached. Verilator places a point on each block and on each branch with its
statements. A branch without statements (an implicit else) marks the outcome
of a condition and no line that ran, so the report leaves it out. Verilator
places no point in a branch that calls `$error` or `$stop`, so the
simulation-only collision checks of the SRAM and delay memory models needed
no exclusion, and it sees only elaborated code, so a generate branch that no
parameter set selects is invisible to it.

## Runs

| Run | Testbenches | Runs | Result |
|---|---|---|---|
| Before | commit 790826e, measured with the scripts of f6c84b2 | 76 top-level runs (38 tests, both builds) and 11 unit checks, 225 data files | all passed, 97.6 % (97.5 % with the exclusions of that time) |
| After | `make coverage` started on commit 64a7b58, report on b812b62 (the combiner rule added) | 78 top-level runs (39 tests) and 11 unit checks, 229 data files | `coverage: PASS`, 98.6 % |

The unit checks are check-clock-monitor, check-clock-reset, check-host,
check-trace, check-sdram, check-sequencer, check-io, check-core-kinematics,
check-core-echo, check-lib-cells and check-crossings. The after run took
69 minutes on four cores of the shared machine, 43 for the top-level runs and
26 for the unit checks.

```
coverage-top: 78 of 78 runs passed
coverage-report: PASS, total 98.6 % of 2810 lines
coverage: PASS
```

## Results

Covered lines of each file, before with the exclusions of the after run so
that the two columns count the same lines:

| File | Lines | Before | After |
|---|---:|---:|---:|
| fpga/lib/block_ram_array.sv | 8 | 7 (87.5 %) | 8 (100.0 %) |
| fpga/lib/chip_clock_divider.sv | 7 | 7 (100.0 %) | 7 (100.0 %) |
| fpga/lib/chip_delay_memory.sv | 3 | 3 (100.0 %) | 3 (100.0 %) |
| fpga/lib/chip_pad_bidir.sv | 3 | 3 (100.0 %) | 3 (100.0 %) |
| fpga/lib/chip_sync.sv | 6 | 6 (100.0 %) | 6 (100.0 %) |
| fpga/lib/quarter_sine_rom.sv | 6 | 6 (100.0 %) | 6 (100.0 %) |
| rtl/core/cdc_fifo.sv | 45 | 45 (100.0 %) | 45 (100.0 %) |
| rtl/core/cdc_handshake.sv | 10 | 10 (100.0 %) | 10 (100.0 %) |
| rtl/core/echo_combiner.sv | 57 | 57 (100.0 %) | 57 (100.0 %) |
| rtl/core/echo_core.sv | 32 | 32 (100.0 %) | 32 (100.0 %) |
| rtl/core/echo_lane.sv | 160 | 160 (100.0 %) | 160 (100.0 %) |
| rtl/core/frame_sequencer.sv | 132 | 130 (98.5 %) | 130 (98.5 %) |
| rtl/core/kinematics_engine.sv | 115 | 114 (99.1 %) | 114 (99.1 %) |
| rtl/core/kinematics_multiplier.sv | 51 | 51 (100.0 %) | 51 (100.0 %) |
| rtl/core/kinematics_unit.sv | 6 | 6 (100.0 %) | 6 (100.0 %) |
| rtl/core/pulse_sync.sv | 10 | 10 (100.0 %) | 10 (100.0 %) |
| rtl/core/scatterer_scheduler.sv | 116 | 115 (99.1 %) | 115 (99.1 %) |
| rtl/core/speed_bridge.sv | 136 | 136 (100.0 %) | 136 (100.0 %) |
| rtl/io/adc_capture.sv | 227 | 227 (100.0 %) | 227 (100.0 %) |
| rtl/io/dac_output.sv | 308 | 292 (94.8 %) | 292 (94.8 %) |
| rtl/io/replay_reader.sv | 239 | 228 (95.4 %) | 228 (95.4 %) |
| rtl/io/sdram_controller.sv | 205 | 204 (99.5 %) | 204 (99.5 %) |
| rtl/io/sdram_write_port.sv | 58 | 58 (100.0 %) | 58 (100.0 %) |
| rtl/lib/chip_clock_divider.sv | 9 | 9 (100.0 %) | 9 (100.0 %) |
| rtl/lib/chip_clock_mux.sv | 10 | 10 (100.0 %) | 10 (100.0 %) |
| rtl/lib/chip_ddr_out.sv | 9 | 9 (100.0 %) | 9 (100.0 %) |
| rtl/lib/chip_delay_memory.sv | 8 | 8 (100.0 %) | 8 (100.0 %) |
| rtl/lib/chip_icg.sv | 2 | 2 (100.0 %) | 2 (100.0 %) |
| rtl/lib/chip_lvds_rx7.sv | 23 | 23 (100.0 %) | 23 (100.0 %) |
| rtl/lib/chip_pad_bidir.sv | 10 | 10 (100.0 %) | 10 (100.0 %) |
| rtl/lib/chip_pad_input.sv | 1 | 1 (100.0 %) | 1 (100.0 %) |
| rtl/lib/chip_pad_output.sv | 3 | 3 (100.0 %) | 3 (100.0 %) |
| rtl/lib/chip_pll.sv | 58 | 58 (100.0 %) | 58 (100.0 %) |
| rtl/lib/chip_sram_1p.sv | 4 | 4 (100.0 %) | 4 (100.0 %) |
| rtl/lib/chip_sram_2p.sv | 5 | 5 (100.0 %) | 5 (100.0 %) |
| rtl/lib/chip_sram_2p_dual_clock.sv | 20 | 20 (100.0 %) | 20 (100.0 %) |
| rtl/lib/chip_sync.sv | 6 | 6 (100.0 %) | 6 (100.0 %) |
| rtl/lib/quarter_sine_rom.sv | 4 | 4 (100.0 %) | 4 (100.0 %) |
| rtl/top/adc_clock_probe.sv | 18 | 18 (100.0 %) | 18 (100.0 %) |
| rtl/top/clock_monitor.sv | 98 | 92 (93.9 %) | 96 (98.0 %) |
| rtl/top/clock_reset.sv | 28 | 28 (100.0 %) | 28 (100.0 %) |
| rtl/top/echo_generator.sv | 35 | 35 (100.0 %) | 35 (100.0 %) |
| rtl/top/host_bridge.sv | 132 | 131 (99.2 %) | 131 (99.2 %) |
| rtl/top/register_file.sv | 282 | 254 (90.1 %) | 279 (98.9 %) |
| rtl/top/setup_port.sv | 23 | 23 (100.0 %) | 23 (100.0 %) |
| rtl/top/trace_capture.sv | 82 | 82 (100.0 %) | 82 (100.0 %) |
| Total | 2810 | 2742 of 2810 (97.6 %) | 2772 (98.6 %) |

The only file under 90 % before was block_ram_array (87.5 %), and
register_file sat at 90.1 %. After the new tests no file is under 90 %.

Files that carry no line point at all are wrappers of ECP5 primitives or
packages of constants: the FPGA bindings of the clock mux, DDR output, clock
gate, LVDS receiver, pads, PLL and the three SRAMs, and echo_core_pkg and
echo_tables_pkg. They hold no procedural code, which the report checks.

## Exclusions

| File | Rule | Lines | Reason in short |
|---|---|---:|---|
| fpga/lib/block_ram_array.sv | four constant functions | 24 | run at elaboration only |
| rtl/lib/chip_pll.sv | two constant functions | 8 | run at elaboration only |
| rtl/lib/chip_pll.sv | the output process's head and its four initial lines | 7 | Verilator counts a process that never returns only at its end |
| rtl/core/echo_combiner.sv | the two saturating returns of clamp | 2 | Verilator counts a branch that ends in return after the return |

41 lines are excluded, 1.4 % of the 2,851 lines that carry a point, and none
of them was reached in the data, as the report's "reached anyway" column
shows.

Each rule is in tests/coverage_exclusions.txt with its reason, and the report
fails on a rule that no longer selects a line with a coverage point. The
constant functions of block_ram_array and chip_pll pick block shapes and the
VCO period at elaboration and never run in simulation. The PLL model's
output processes never return, and a small module run under Verilator 5.046
showed that it counts the lines of such a process before its `forever` loop
as unreached while the loop body runs, so those seven lines are left out
too. In clamp the function's entries less those that took each else give
9,831 upper and 9,622 lower clamps in the echo core unit runs of the
baseline, while both branch points read zero.

## Changes

The baseline left two files under 90 %. We added tests of their missing
function from the interface and the specification, and one unit case for a
rule of the clock-loss monitor that no test reached.

| Test | Covers | Result |
|---|---|---|
| register_rules (top level, both builds) | the interface's refused writes (0x04 for 21 read-only registers and ten addresses without a register, 0x05 and no change for 25 values out of their field or range) and the stored ADC set-up (eight addresses, a ninth refused and never sent, ADC_SETUP_CLEAR making room) in register_file | pass on both builds at commit fd2b7d0 (chip 27 s, FPGA 26 s), identical DAC stream digests |
| sram_2p_18x1024 (check-lib-cells, both bindings) | block_ram_array's x18 shape, whose byte enables sit in the write address | pass, chip and FPGA traces identical |
| trip in each recovery step (check-clock-monitor) | the specification's rule that a trip during recovery steps 1 to 4 returns the monitor to the loss and counts nothing, in clock_monitor | pass, the DAC released 13.1 ms after each trip |

Each new check failed on a planted input. register_rules failed with
`+PLANT_REGISTER_RANGE` (an in-range REPLAY_LATENCY taken for a refused
write) and with `+PLANT_SETUP_CLEAR` (no ADC_SETUP_CLEAR before the ninth
address), both now lines of `make check-tb-test-plants`. The x18 case failed
with 4,001 mismatches on a block RAM array without its byte enables
(check-lib-cells-planted). The monitor case failed on a copy whose switch
step ignores a trip, because immediate fell after the trip
(check-clock-monitor-planted). The report itself failed on its three planted
inputs (`make coverage-planted`): 7 of 10 lines covered against 90 %, a
stale exclusion and a file in scope without data.

## Lines still uncovered

38 lines stay uncovered (build/coverage/summary.md names them):

- Seven `default` arms of state machines whose enumerations fill every
  encoding the simulation can reach (kinematics_engine, dac_output twice,
  replay_reader, sdram_controller, host_bridge, register_file).
- frame_sequencer's protocol error for an echo report that matches no
  processing frame, which the design never sends.
- dac_output's late trigger with no header at the stream's head, a late
  trigger while it seeks on an empty stream, a trigger given up while a frame
  is dropped, and
  its pending request when the DAC side asks again before the crossing has
  taken the last request. replay_reader's END request while it waits for a
  FRAME token or for the header read to be accepted. These are timings
  within a few cycles that neither the unit nor the top-level tests hit.
- scatterer_scheduler's queue shift in the cycle a chirp is accepted.
- clock_monitor's rate saturation, which needs an adc clock above 400 MHz,
  and its good-window count held at four while still in the loss.
- register_file's ALIGNMENT_FAILURES increment and an ADC_SPI write during
  a resend. No top-level test provokes an alignment failure, which the
  monitor's unit testbench covers without the register file.

## Failures and what went unchecked

The first `make coverage` wrote the top-level data into
build/coverage/coverage/data. The sub-make that built the testbench read
mk/coverage.mk again under BUILD=build/coverage and exported its own value of
the make variable COVERAGE_DATA over the environment variable of the same
name that the wrapper reads. The wrapper's settings now travel in variables
that no makefile defines. The data of that run were kept, because the
binaries and the tests were the same, and the baseline was completed from
them in pieces on the same binaries: the unit checks at two jobs while the
last clock-loss runs finished, then the other top-level tests and the
remaining clock-loss runs.

The first `make coverage` after the new tests failed every run. The target
clears build/coverage/data, the programs had been built before, and
Verilator cannot write its data into a missing folder ("Can't write"), so it
exits with status 1 after the test's PASS line and tb/run_tests.sh counts the
run as failed. The folder is now made again before the runs (commit 64a7b58).

Not run: the model comparisons of dac_output and adc_capture, whose C++
harnesses bring their own main and write no coverage data, the Icarus
four-state run and the planted-fault runs, which are meant to fail. The
primitive models in fpga/sim and the testbenches are outside the scope, and
so is fpga/fpga_top.sv. No clock-loss test was shortened. After the
new tests, `make check-tb-test-plants` caught all 10 planted inputs and
`make check-lib-cells-planted` failed all 10 planted runs, on commit 198405c.
The rest of `make test` was not run on these commits.

## Release run (commit 991616b)

`make coverage` started inside `make release` and had finished 14 of its
top-level runs, the clock-loss tests first, all passing, when it was stopped
by hand 57 minutes in. At the rate of those runs, with the other release
targets beside it, the rest would have taken more than another hour, past
the time this work had to land. No coverage figure was made for the
release's RTL, and the figures above, from commits 64a7b58 and b812b62,
predate its changes to the SDRAM controller, the host bridge, the pads and
the ADC receiver.

## Release 1.1 run (commit cb1dc4c)

`make coverage` ran to its end in the release 1.1 run, in 45 min 9 s: 98.9 %
of 2,881 lines over every top-level test on both builds and the unit
testbenches, every file at 90 % or more. The lowest files:

```
  96.1 %    294 / 306   rtl/io/dac_output.sv
  96.7 %    231 / 239   rtl/io/replay_reader.sv
  96.8 %     60 / 62    rtl/top/clock_reset.sv
coverage-report: PASS, total 98.9 % of 2881 lines
```

## Release 1.2 run (commit cf560b3)

`make coverage` ran to its end in the release 1.2 run, in 55 min 26 s: 98.9 %
of 2,881 lines over every top-level test on both builds and the unit
testbenches, every file at 90 % or more. The lowest files:

```
  96.1 %    294 / 306   rtl/io/dac_output.sv
  96.7 %    231 / 239   rtl/io/replay_reader.sv
  96.8 %     60 / 62    rtl/top/clock_reset.sv
coverage-report: PASS, total 98.9 % of 2881 lines
```
