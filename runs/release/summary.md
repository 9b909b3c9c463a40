# Release summary

Written by `tests/run.py --summary` for the targets below, on commit cb1dc4c73bdc33d947376799860d088b8fe6ef3d. The working tree was clean when the run began.

| Target | Result | Exit code | Wall time | Log | Run record |
|---|---|---|---|---|---|
| release-builds | pass | 0 | 2 min 1 s | build/release/release-builds.log | none |
| test | pass | 0 | 21 min 46 s | build/release/test.log | none |
| test-long | fail | 2 | 31 min 11 s | build/release/test-long.log | Clock-loss monitor runs |
| coverage | pass | 0 | 45 min 9 s | build/release/coverage.log | none |
| netlist-smoke | pass | 0 | 18 min 39 s | build/release/netlist-smoke.log | none |
| four-state | pass | 0 | 1 min 45 s | build/release/four-state.log | none |
| full-frame | pass | 0 | 30 min 48 s | build/release/full-frame.log | Full-frame run on both builds |
| check-tb-datasheet-lock | fail | 2 | 9 min 36 s | build/release/check-tb-datasheet-lock.log | Clock-loss monitor runs |
| check-tb-fpga-datasheet-lock | fail | 2 | 13 min 15 s | build/release/check-tb-fpga-datasheet-lock.log | Clock-loss monitor runs |
| pnr-seeds | pass | 0 | 20 min 27 s | build/release/pnr-seeds.log | Place and route runs |
| crossings | pass | 0 | 7 s | build/release/crossings.log | none |
| io-budgets | pass | 0 | 3 s | build/release/io-budgets.log | none |
| bitstream | pass | 0 | 3 s | build/release/bitstream.log | Place and route runs |

The release took 67 min 37 s of wall time with 12 jobs, at a load average of 0.57 at the start and 3.76 at the end. 3 of 13 targets failed: test-long, check-tb-datasheet-lock, check-tb-fpga-datasheet-lock.
