# jiujiang-rts echo generator

This is the pre-silicon prototype of the radar target simulator chip's
micro-Doppler echo generator, on a Lattice ECP5 LFE5U-85F (grade 8,
CABGA756). It captures a frame of the radar's transmitted chirps from the ADC
at 60 MS/s into SDRAM, sums the echo of 128 scatterers (8 objects of 16) at
about a nineteenth of real time, and replays the echo on the radar's chirp
triggers during a later frame of the same shape. The RTL is the chip's own.
Clock gates, dividers, SRAMs, the delay memory and the I/O cells are library
cells with a behavioural chip binding and an ECP5 binding, and both builds
are checked sample by sample against a bit-exact C++ model.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | numbers and formats, kinematics, lanes, combiner, cell contracts, frame, capture and replay rules, SDRAM controller, frame-buffer protocol, domain resets, lost clock, trace capture, errors and counters, resources by unit |
| doc/interface.rst | ports, pins and banks, clocks, host protocol, register map, where requests meet |
| doc/units.rst | unit ports and crossings |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/test_plan.rst | top-level tests and what each covers |
| runs/ | run records: model figures, Murphi, out-of-context timing, clock loss, stream underrun, full frame, place and route |

## Building and testing

The test command is `make test`. It runs every check listed in
tests/checks.txt (lint, model tests, cell and primitive model tests, unit
testbenches, the model comparisons, the top-level testbench on both builds,
the constraints check, yosys synth_ecp5 of the whole design, nextpnr
--pack-only and the planted faults) and ends with the pass and fail totals.
A check listed in tests/known_misses.txt still runs and counts as failed,
with its reason printed. `bash .ci/run` installs the Debian packages it needs
and then runs `make test` with CHECK_JOBS=12. It expects yosys, Verilator 5,
Icarus Verilog, nextpnr-ecp5 and the Trellis database, which come with the
machine image.

The runner (tests/run.py) keeps CHECK_JOBS checks running (5 unless set). A
check starts once the checks named after `needs` or `after` on its line have
ended, and among the ready checks the one with the longest chain of work
still ahead goes first. The times come from the last run in the same build
folder, or else from tests/check_times.txt, which `make check-times` writes
from the last runs of both lists. A line ending in `cores N` gives the check
N slots and CHECK_CORES=N, which the testbench builds pass to Verilator as
`-j`. Each verdict shows the check's wall and CPU time, and the run ends with
its critical path, its wall time and the load average.
`tests/run.py --estimate --jobs 12` predicts a run's wall time from the
recorded times without running anything.

`make test-long` runs tests/long_checks.txt with the same runner and the
same totals line. These checks are kept out of CI by their length. The
clock-loss tests in it wait for a full recovery, four rate windows of
2.62 ms at least. CI keeps loss_stale_lock on both builds, which checks
detection, zero DAC output and the fallback clock, and latency_fixed.

| Check | Why it is outside CI | Last result |
|---|---|---|
| check-tb-chip-loss_during_replay | 13.7 ms simulated | pass, 215 s, commit 7abd2d3 |
| check-tb-fpga-loss_during_replay | 13.7 ms simulated | pass, 339 s, commit 7abd2d3 |
| check-tb-chip-loss_during_capture | 13.7 ms simulated | pass, 231 s, commit 7abd2d3 |
| check-tb-fpga-loss_during_capture | 13.7 ms simulated | pass, 337 s, commit 7abd2d3 |
| check-tb-chip-loss_during_processing | 13.7 ms simulated | pass, 168 s, commit 7abd2d3 |
| check-tb-fpga-loss_during_processing | 13.7 ms simulated | pass, 343 s, commit 7abd2d3 |
| check-tb-chip-loss_glitch | 13.7 ms simulated | pass, 240 s, commit 7abd2d3 |
| check-tb-fpga-loss_glitch | 13.7 ms simulated | pass, 357 s, commit 7abd2d3 |
| check-tb-chip-loss_recovery | 13.7 ms simulated | pass, 228 s, commit 7abd2d3 |
| check-tb-fpga-loss_recovery | 13.7 ms simulated | pass, 375 s, commit 7abd2d3 |
| check-tb-chip-loss_wrong_rate | 14.6 ms simulated | pass, 251 s, commit 7abd2d3 |
| check-tb-fpga-loss_wrong_rate | 14.6 ms simulated | pass, 402 s, commit 7abd2d3 |
| check-tb-chip-loss_power_on_mode | 24.2 ms simulated | pass, 468 s, commit 7abd2d3 |
| check-tb-fpga-loss_power_on_mode | 24.2 ms simulated | pass, 716 s, commit 7abd2d3 |
| check-tb-builds-long | compares the DAC streams of the 14 runs above | pass, 1 s, commit 7abd2d3 |
| check-sequencer-plants | 13 planted bugs in series, each rebuilt and run on six seeds, which timed out after 40 min under heavy load | pass, 671 s, commit 7abd2d3 |
| check-io-planted | a unit build and run for each capture and replay plant | pass, 584 s, commit 7abd2d3 |
| check-tb-protocol-plants | ten planted copies of the whole design, a testbench build each | pass, 706 s, commit 7abd2d3 |

These runs measured the CI time on the shared 15-core machine, the 4-job runs
on four of its cores (the CI time run record):

| Run | Commit | Result | Wall time | Load average |
|---|---|---|---|---|
| `bash .ci/run`, clean clone, 12 jobs, old list | 933b14d | 139 passed | 45 min 43 s | 15 to 50 |
| `make test`, clean clone, 4 jobs, old list | 790826e | stopped after 75 min with 104 of 139 ended, check-sequencer-plants timed out | | 4 to 74 |
| `make test`, no build products, 4 jobs | e96e420 | 122 passed | 43 min 51 s | 14 to 49 |
| `make test-long`, 4 jobs, after the run above | 7abd2d3 | 20 passed | 41 min 22 s | 11 to 39 |

From the times of the 4-job run, `tests/run.py --estimate` puts `make test`
at 14 min 19 s with 12 jobs, with check-lib-cells (715 s) as the critical
path. No run with 12 jobs has been made since the change.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make test-long` | the checks of tests/long_checks.txt, above |
| `make release` | every check and full-size run from a clean checkout, with a summary (below) |
| `make release-planted` | a short release with one target that exits 1 and one that does not exist, which must fail with both shown in its summary |
| `make check-times` | tests/check_times.txt from the last `make test` and `make test-long` |
| `make pnr` | nextpnr-ecp5 place and route of fpga_top on the committed seed, with the summary and placement picture |
| `make pnr-seeds` | the committed seed and three others |
| `make model` | the C++ model build and the Murphi models of the frame-buffer protocol |
| `make model-figures` | quantization error and micro-Doppler spectra from the model |
| `make core-ooc` | one echo lane with its clock gate and delay memory, out of context at 67 MHz |
| `make kinematics-ooc` | the kinematics unit on core / 2 with its motion tables, out of context at 67 MHz |
| `make check-sdram-timing` | the SDRAM controller out of context at 178 MHz |
| `make ooc-sdram-side` | the replay reader, its crossings, the replay FIFO's write side and the SDRAM controller out of context at 200 MHz, on three seeds, with the five worst paths of each |
| `make utilization` | yosys synthesis with the hierarchy kept, cells charged to the eight units of the plan (the spec's Resources by unit) |
| `make murphi-counterexamples` | each Murphi rule taken out again and each planted bug, which must give its trace |
| `make check-tb-datasheet-lock` | loss_recovery on the chip build with the data sheet's 15 ms PLL lock time instead of CI's 10 us |
| `make trace-size` | one trace side synthesized out of context |
| `make full-frame` | one frame shape of 128 chirps of 2,400 samples with all 128 scatterers through fpga_top on the chip and FPGA builds side by side, checked against the model, with the processing time, SDRAM use per port and replay FIFO fill (the full-frame run record) |

`make release` runs `make test`, `make test-long`, coverage, netlist-smoke,
four-state, full-frame, check-tb-datasheet-lock, pnr-seeds, crossings,
io-budgets and bitstream with the same runner and the list in
tests/release_targets.txt. One build of the two testbenches and of the
synthesis, which several targets share, comes first. The longest targets
start first and independent ones run side by side in RELEASE_JOBS slots (12),
while crossings and bitstream wait for pnr-seeds. A target that fails or does
not exist is reported and the others go on, and the release then fails.
runs/release/summary.md names the commit and whether the tree was clean, and
gives each target's result, exit code, wall time and run record.
RELEASE_TARGETS chooses the targets. coverage, netlist-smoke, four-state,
crossings and io-budgets do not exist in this tree yet, so a release made
here now fails on them. `make release` has not been run.

## Layout

| Folder | Contents |
|---|---|
| rtl/lib | chip library cells, behavioural binding |
| rtl/core, rtl/io, rtl/top | the design |
| fpga | fpga_top, LPF, pin plan; fpga/lib the ECP5 binding, fpga/sim the primitive models |
| model | bit-exact model, float reference, tables generator, scenarios, spectra, model tests, Murphi |
| tb | top-level testbench and device models; tb/unit the unit testbenches |
| tests/cases | test inputs written by the project |
| scripts | constraints, clock, documents and planted-fault checks, place-and-route summary |

## Status

Each figure below names the run record or check that holds it. The RTL was
last changed for synthesis in commit 4c321bc, whose netlist the place and
route run of the complete design used. Later commits change the testbench,
a simulation-only check in the echo core, the PLL cell's chip binding and
simulation model (not synthesized) and documents.

Met:

- `bash .ci/run` on a clean clone of commit 933b14d, with CI=true and an
  empty HOME, passed all 139 checks in 45 min 43 s, while the machine also
  carried place-and-route and simulation jobs (load average 15 to 50 on 15
  cores). The later merge of the PLL models' fix for long unlocked stretches
  (commit 423b21c) was checked with check-lib-cells, check-primitives, their
  planted faults and check-clock-monitor, and with all eight loss tests,
  latency_fixed, reset_core and trigger_jitter on both builds, all passing
  with identical DAC streams. Later commits change documents only.
- The bit-exact model, its float reference, the scenario generators and the
  spectra. The quantization error is -43.8 dB (pedestrian), -43.9 dB
  (cyclist) and -44.3 dB (wheels) (the model figures run record).
- Both builds match the model sample for sample in all 38 top-level tests,
  and their DAC streams are identical in each (check-tb-builds). The tests
  cover short frames with trigger jitter, missing, extra and early triggers,
  the reset of each domain alone in mid-traffic, the frame-buffer protocol's
  counterexamples, clock loss and recovery (eight tests), fixed latency, the
  trace capture, the error counters, the host bridge and set-up ports and the
  clock gates (the test plan).
- The clock-loss monitor detects a stopped ADC clock within 1.14 us, also
  while PLL_ADC holds its lock, holds the adc and dac domains, runs the DAC on
  the fallback clock with zero output, resends the stored ADC set-up every
  10 ms, and recovers without host action about 12 ms after the clock
  returns, with replay resuming sample-exact on the first complete frame. A
  clock that returns at 65 MS/s is never accepted (the clock-loss tests on
  both builds, the clock-loss run record).
- Trigger-to-DAC latency stays at REPLAY_LATENCY + 13 DAC cycles before and
  after a reset of each of the adc, core, sdram and dac domains, a missed
  chirp, a missed frame and a loss with relock (latency_fixed on both
  builds). An adc or core reset is checked in every test to outlast the
  END-report bound of 1,845 ns.
- Trace capture reads both 4,096 x 36 buffers back over USB in 1,092 us
  (60.0 MB/s) and matches the ADC stimulus and the DAC pins word for word
  (trace_readout on both builds).
- The kinematics engine runs on core / 2 from the chip's clock divider, and
  each lane, the combiner and the engine sit behind their own clock gate.
  The chip and FPGA builds agree on the engine's ports cycle for cycle
  (check-core-kinematics), and a disabled object's lane is gated all the
  time (clock_gating).
- The RTL matches the model's capture and DAC-side rules cycle for cycle on
  400 random seeds each (check-capture-model-compare, check-dac-model-compare).
- The Murphi models of the frame-buffer protocol and the replay stream, with
  every reset seen through its own synchronizer and requests carrying the
  2-bit sequence number, pass in 7 runs, and each of 12 removed rules or
  planted bugs gives its trace (the Murphi run record). The one fault they
  found in the RTL, aborted grants, is fixed.
- The full frame shape runs end to end on both builds (`make full-frame` on
  commit be3da39, before the clock gates, the clock-loss monitor and the
  DAC-side fix). A frame of 128 chirps of 2,400 samples with all 128
  scatterers is captured at 60 MS/s, processed in 101.3 ms (19.8 times its
  chirp time) and replayed exactly on three later frames, with identical DAC
  streams from the two builds. Capture, processing and replay together moved
  468 MB/s over the SDRAM, 48 % of its cycles, and the replay FIFO never fell
  below 424 of its 512 tokens (the full-frame run record).
- Every LPF line is checked against the pin plan, the clock table and
  iodb.json, and twelve mutated LPFs are rejected (check-constraints-mutants).
- Every planted fault of the committed table is caught or shown equivalent
  (check-mutants), and each check written here is seen to fail on its own
  planted inputs.
- Out of context the echo lane meets 67 MHz behind its gate (122 to
  133 MHz), the kinematics unit 75.8 to 76.3 MHz, the DAC side 87.0 to
  93.7 MHz against 80 MHz and the sdram side 180.0 to 192.0 MHz against
  200 MHz (the echo lane, timing and stream underrun run records).

- Every LPF line has its pin and I/O standard, the netlist packs for the
  LFE5U-85F (check-pack) and uses 34,657 LUTs, 38,430 FFs, 143 block RAMs,
  108 multipliers, 3 PLLs, 2 DCSCs and 143 I/O (the place-and-route run
  record). Resources by unit are in the spec.

Open: the known issues below.

## Known issues

1. Timing closure at full size is open. The complete design did not finish
   routing on any of the four seeds within the session (they were stopped
   after 66 to 83 minutes of routing with 56,000 to 149,000 of about
   184,500 arcs left), so no clock is signed off on it. The placer's
   estimates are 76 to 94 MHz for the sdram clock and 48.8 to 53.9 MHz for
   the core clock, 10 to 20 % below those of the smaller netlist of commit
   9d10562, which routed at 130.3 and 124.3 MHz sdram against 133.33 MHz and
   met every other clock (the place-and-route run record). Out of context
   the sdram side now reaches 180 to 192 MHz, short of the 200 MHz aimed at,
   limited by the staging RAM outputs and the port choice into a write port's
   grant (the out-of-context timing run record). ecppack ran on an earlier
   netlist only.
2. Hold is unchecked, because nextpnr reports no hold analysis for the ECP5
   in this flow.
3. Release items not yet run: line coverage, the netlist smoke test, the
   Icarus four-state run of the whole design (the echo core has one), the
   crossing report with routed delays and a release from a clean checkout.
4. `make test` takes longer than the 20 minutes aimed at: 45 min 43 s in
   the clean-clone run above, on a shared machine. The clock-loss tests need
   four rate windows of 2.62 ms each and simulate 14 to 24 ms, and
   loss_power_on_mode took 13 to 14 minutes on each build in that run.
5. `make full-frame` was not run again after the clock gates, the
   clock-loss monitor and the DAC-side fix, so its figures are those of
   commit be3da39. A rerun on commit d482e26 was started and stopped
   at 10 ms of its 130 ms, because under the machine's load it would have
   needed about six hours.
6. The data sheet's 15 ms PLL lock time (`make check-tb-datasheet-lock`)
   was run on the clock-loss monitor's own branch (commit 9998a86), whose
   monitor and PLL models are the final ones but which lacks the units and
   tests merged beside it, and not again after the merge. loss_recovery
   passed, with the DAC back on PLL_ADC 28.5 ms after the stop (the
   clock-loss run record). The DCSC's MODESEL behaviour and the
   15 ms lock time are assumed readings of Lattice's documents, which the
   search corpora here did not hold (the spec's PLL and clock mux cells).
7. The host bridge sends an answer byte every USB cycle on the assumption
   that TXE# stays high for at least two edges once it rises, which the FIFO
   chip's data sheet does not state (the interface's Host protocol). With
   registered pins, RD# and WR# stay low for two edges after RXF# or TXE#
   rises. A reset of the register file alone (PLL_SYS losing lock) drops the
   answer that the bridge waits for, and the bridge waits until the next
   board reset. No pin resets the usb domain alone, so usb_stale_answer
   forces the domain's reset net.
8. The SDRAM pin timing margins are about 0.3 ns and rest on assumed board
   and part figures (the spec's SDRAM controller section). The testbench
   models a 4.5 ns read data return from the same figures, and its command
   spacing checks allow 2 ps for edges placed to the picosecond.
9. After an ADC power cycle the timestamp counter runs on the one-lane
   120 MHz clock until the set-up is resent, so the scenario moves on by
   about 9.9 ms instead of pausing, and the spec is silent on this case. An
   83 ns glitch drops PLL_ADC's lock and costs about 12 ms of zero output.
   No top-level test provokes an alignment failure or a second loss during a
   recovery; the monitor's unit testbench covers both.
10. A port 3 END report waits behind ports 0 and 1, so its latency has no
    general bound against the 2.56 us of a DOMAIN_RESET. The longest seen in
    the tests was 615 ns. After a core reset the DAC side still plays up to
    two frames already in the replay FIFO, which the spec's domain reset
    table does not say.
11. With all eight objects enabled, chirps shorter than about 143 samples
    are limited by the kinematics engine on core / 2. No multicycle path is
    declared, so the FPGA build times the engine's paths at the full core
    clock.
12. The Murphi models leave out addresses, trigger matching, the FRAME_GAP
    rule, the enables, the settings crossings, the port 2 read crossing, the
    write ports' flush of staged words and chirp offsets. The aborted-grants
    trace needs a grant to overtake a request within about 230 ns after
    several core resets, and no top-level test reproduces it.
13. A capture overrun is provoked at the top level only in the SDRAM's
    power-up after an sdram reset, and a stream underrun only by a core
    reset. The model comparison never lets a chirp run dry.
14. The later change (pedaling-leg tables for cyclists) is not started.
