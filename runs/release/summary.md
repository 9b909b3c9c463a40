# Release summary

Written by `tests/run.py --summary` for the targets below, on commit cf560b32ccd722d52d4d19bc279008c7e8a7d895. The working tree was clean when the run began.

| Target | Result | Exit code | Wall time | Log | Run record |
|---|---|---|---|---|---|
| release-builds | pass | 0 | 2 min 41 s | build/release/release-builds.log | none |
| test | pass | 0 | 28 min 22 s | build/release/test.log | none |
| test-long | fail | 2 | 40 min 39 s | build/release/test-long.log | Clock-loss monitor runs |
| coverage | pass | 0 | 55 min 26 s | build/release/coverage.log | none |
| netlist-smoke | pass | 0 | 25 min 26 s | build/release/netlist-smoke.log | none |
| four-state | pass | 0 | 2 min 3 s | build/release/four-state.log | none |
| full-frame | pass | 0 | 40 min 1 s | build/release/full-frame.log | Full-frame run on both builds |
| check-tb-datasheet-lock | fail | 2 | 12 min 36 s | build/release/check-tb-datasheet-lock.log | Clock-loss monitor runs |
| check-tb-fpga-datasheet-lock | fail | 2 | 17 min 44 s | build/release/check-tb-fpga-datasheet-lock.log | Clock-loss monitor runs |
| pnr-seeds | pass | 0 | 28 min 15 s | build/release/pnr-seeds.log | Place and route runs |
| crossings | pass | 0 | 10 s | build/release/crossings.log | none |
| io-budgets | pass | 0 | 5 s | build/release/io-budgets.log | none |
| bitstream | pass | 0 | 4 s | build/release/bitstream.log | Place and route runs |

The release took 86 min 21 s of wall time with 12 jobs, at a load average of 2.26 at the start and 3.84 at the end. 3 of 13 targets failed: test-long, check-tb-datasheet-lock, check-tb-fpga-datasheet-lock.
