# Release 1.2 run

`make release` ran once on a fresh clone of commit cf560b3 with an empty
build folder and a clean tree, and wrote summary.md beside this record. The
commit holds the capture's token-limit mend (the capture token limit run
record) and its tests. The run took 86 min 21 s with 12 slots, at a load
average of 2.3 to 3.8 by the runner's reading at its start and end.

| Target | Result | What it showed |
|---|---|---|
| test | pass | 156 of 156 CI checks |
| test-long | fail | 23 of 24; check-tb-builds-long found loss_power_on_mode, loss_during_capture and adc_power_cycle with different DAC streams on the two builds, as in release 1.1 (README, known issues) |
| coverage | pass | 98.9 % of 2,881 lines, the lowest file dac_output.sv at 96.1 % |
| netlist-smoke | pass | pedestrian on the synthesized netlist, 32,976 DAC samples match the model |
| four-state | pass | 291 signals on each build, no unknown value after reset |
| full-frame | pass | both builds, identical DAC streams of 7,884,004 cycles (the same digest as releases 1.0 and 1.1), processing 104.287 ms, 467.6 MB/s, replay FIFO low 424 |
| check-tb-datasheet-lock | fail | CLOCK_STATUS 100011 100 us after the clock returned, as before |
| check-tb-fpga-datasheet-lock | fail | the same |
| pnr-seeds | pass | all four seeds meet every clock with no hold violation |
| crossings | pass | 136 crossings within their bounds on seed 1, least margin 4.85 ns |
| io-budgets | pass | 21 paths, all positive, on seed 1 |
| bitstream | pass | seed 1 packs |

```
pnr: 4 of 4 runs meet every clock with no hold violation (seed_1, seed_2, seed_3, seed_4)
coverage-report: PASS, total 98.9 % of 2881 lines
full-frame: both builds give the same DAC stream, 9e487374139ab698 over 7884004 cycles
netlist-smoke: PASS (pedestrian, 32976 DAC samples match the model, 347 s wall)
four-state-chip: PASS (291 signals, 44 s, commit cf560b3)
four-state-fpga: PASS (291 signals, 76 s, commit cf560b3)
io-budgets: PASS, 4 interfaces, 21 paths, 0 failures, tables in build/io_budgets/io_budgets.md
FAIL loss_power_on_mode: chip DAC stream digest loss_power_on_mode: 3be4538622ce3d82 over 1415981 cycles, fpga DAC stream digest loss_power_on_mode: 1218d578c1150caf over 1415982 cycles
FAIL loss_recovery (559 s, exit 0): 27655467000 ps ERROR CLOCK_STATUS 100011 100 us after the clock returned, expected 011011 in the bits 010011
```

The signoff documents' generated tables (crossings, I/O budgets, reset
crossings) and the placement picture were written afterwards from seed 1
and the netlist of this run, in the same clone, and committed. Routed
figures in them moved with the new placement (the USB data enable from
5.634 to 6.430 ns, the SDRAM DQ enable from 1.941 to 1.949 ns, and the
crossings' delays, whose least margin went from 4.26 to 4.85 ns), and no
I/O budget margin changed.

## Release 1.1 run (commit cb1dc4c)

`make release` ran once on a fresh clone of commit cb1dc4c with an empty
build folder and a clean tree, and wrote the summary that commit 715ae49
holds. The
commit holds the four RTL mends after release 1.0 (the RTL mends run record)
and the reset crossing check. The run took 67 min 37 s with 12 slots on a
machine with nothing else running, against 149 minutes for release 1.0
beside other work.

| Target | Result | What it showed |
|---|---|---|
| test | pass | 154 of 154 CI checks |
| test-long | fail | 23 of 24; check-tb-builds-long found three of its eight tests with different DAC streams on the two builds (README, known issues) |
| coverage | pass | 98.9 % of 2,881 lines, the lowest file dac_output.sv at 96.1 % |
| netlist-smoke | pass | pedestrian on the synthesized netlist, 32,976 DAC samples match the model |
| four-state | pass | no unknown value on the listed signals after reset, both builds |
| full-frame | pass | both builds, identical DAC streams of 7,884,004 cycles (the same digest as release 1.0), processing 104.287 ms, 467.6 MB/s, replay FIFO low 424 |
| check-tb-datasheet-lock | fail | CLOCK_STATUS 100011 100 us after the clock returned, as in release 1.0 |
| check-tb-fpga-datasheet-lock | fail | the same |
| pnr-seeds | pass | all four seeds meet every clock with no hold violation |
| crossings | pass | 136 crossings within their bounds on seed 1, least margin 4.26 ns |
| io-budgets | pass | 21 paths, all positive, on seed 1 |
| bitstream | pass | seed 1 packs |

```
pnr: 4 of 4 runs meet every clock with no hold violation (seed_1, seed_2, seed_3, seed_4)
coverage-report: PASS, total 98.9 % of 2881 lines
full-frame: both builds give the same DAC stream, 9e487374139ab698 over 7884004 cycles
netlist-smoke: PASS (pedestrian, 32976 DAC samples match the model, 234 s wall)
crossings: PASS, 136 crossings (...)
io-budgets: PASS, 4 interfaces, 21 paths, 0 failures, tables in build/io_budgets/io_budgets.md
FAIL loss_recovery (417 s, exit 0): 27655467000 ps ERROR CLOCK_STATUS 100011 100 us after the clock returned, expected 011011 in the bits 010011
```

The signoff documents' generated tables (crossings, I/O budgets) and the
placement picture were written afterwards from seed 1 of this run, in the
same clone, and committed.

## Release 1.0 run (commit 991616b)

`make release` ran once on a fresh clone of commit 991616b with an empty
build folder and a clean tree, and wrote the summary that commit e9d50da
holds (written by `tests/run.py --summary`). It ran the CI list, the long checks,
line coverage, the netlist smoke test, the four-state run, the full frame,
the 15 ms lock-time run on both builds, four seeds of place and route, the
crossing report, the I/O budgets and the bitstream, twelve slots side by
side on the 15-core machine.

| Target | Result | What it showed |
|---|---|---|
| test | pass | 144 of 144 CI checks |
| test-long | fail | 22 of 24; check-tb-builds-long and check-tb-fault-plants failed (below) |
| coverage | fail | stopped by hand after 14 passing top-level runs, 57 minutes in (below) |
| netlist-smoke | pass | pedestrian on the synthesized netlist, 32,976 DAC samples match the model |
| four-state | pass | 291 signals on each build, no unknown value after reset |
| full-frame | pass | both builds, identical DAC streams of 7,884,004 cycles, processing 104.29 ms, 467.6 MB/s, replay FIFO low 424 |
| check-tb-datasheet-lock | fail | CLOCK_STATUS 100011 100 us after the clock returned (the clock-loss run record) |
| check-tb-fpga-datasheet-lock | fail | the same |
| pnr-seeds | pass | seeds 1, 2 and 3 meet every clock with no hold violation, seed 4 stalled (the place-and-route record) |
| crossings | pass | 129 crossings within their bounds on seed 1 |
| io-budgets | pass | 21 paths, all positive, on seed 1 |
| bitstream | pass | seed 1 packs |

```
full-frame: both builds give the same DAC stream, 9e487374139ab698 over 7884004 cycles
pnr: 3 of 4 runs meet every clock with no hold violation (seed_1, seed_2, seed_3)
crossings: PASS, 129 crossings (...), 0 failures
io-budgets: PASS, 4 interfaces, 21 paths, 0 failures
four-state-chip: PASS (291 signals, 134 s, commit 991616b)
four-state-fpga: PASS (291 signals, 214 s, commit 991616b)
netlist-smoke: PASS (pedestrian, 32976 DAC samples match the model, 729 s wall)
```

The run took 149 minutes at a load average of 10 to 40. A clean-clone CI
run of a later commit, started beside the run's last hour at low priority,
was stopped to give the release its cores.

`make coverage` was stopped by hand at its 57th minute, after 14 of its
top-level runs had passed, because at that rate it would have ended more
than an hour later, after the time this work had to land. It therefore
reports no figure, and line coverage of the release's RTL is not measured
(the line coverage run record).

Seed 4 of `make pnr-seeds` stalled in the annealing refinement, as the place
and route record describes, and was stopped by hand 37 minutes into the
stall, 53 minutes after it started, to free its slot. The target's summary
then reported three of four seeds meeting every clock, and the target
passed, because the committed seed and at least one other meet every clock
and hold.

Two long checks failed. check-tb-fault-plants could not apply its
timestamp_runs plant, whose line the ADC receiver restart had rewritten; the
plant was updated in commit e60e4fd and caught by adc_power_cycle when run
alone there. check-tb-builds-long found that loss_during_capture gives
different DAC streams on the chip and FPGA builds, although each matches the
model. After the ADC clock returns, ADC_RATE reads 144047 on the chip build
and 144048 on the FPGA build and the ADC set-up is resent one osc cycle
apart, so the two bindings of the ADC receiver differ by about one divided
clock cycle around the restart. The cause was not found, and it stays in the
known issues.
