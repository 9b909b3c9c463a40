# CI time

The last clean-clone CI run (commit 933b14d, `bash .ci/run`, CHECK_JOBS=12)
passed all 139 checks in 45 min 43 s on the shared 15-core machine, against
the 20 minutes aimed at. These runs found what held it up and measured the
check list after the change. Every run here used `make test` with
CHECK_JOBS=4 under `taskset -c 0-3`, so that it never had more than four busy
cores, while place-and-route and simulation jobs of other work shared the
machine. The load averages are the one-minute figures, sampled every minute.

## Where the time went

The first run was a clean clone of commit 790826e with the old runner and
check list. It was stopped after 75 min with 104 of the 139 checks ended,
because the load had risen to between 30 and 74 and the clock-loss tests then
running would have needed hours. The figures below are its wall times, and
its CPU use is unknown because the old runner did not record it.

| Check | Wall (s) | Note |
|---|---|---|
| check-sequencer-plants | 2,400 | timed out; 13 plants in series, some ending only at the testbench's 600 s time-out |
| check-io-planted | 1,264 | one unit build and run per plant, in series |
| check-core-planted | 578 | |
| check-host-planted | 544 | |
| check-trace-planted | 532 | |
| check-synth | 462 | yosys synth_ecp5, one core |
| check-sdram-planted | 424 | |
| tb-chip, tb-fpga | 192, 205 | Verilator builds, `-j 8` |

Three things made the run long besides the load:

- The old runner queued the checks in list order. The testbench tests, and
  the clock-loss tests among them, came last, so the longest single checks
  (loss_power_on_mode took 13 to 14 min a build in the CI run) started when
  the other work was done and sat alone at the end.
- Every check that waited for a testbench build held a worker while it
  waited.
- On a time-out the old runner killed only `make`, and the sequencer plants'
  simulations ran on for another six minutes beside the next checks.

The runner also had a race. `tb/run_tests.sh` wrote every call's verdicts to
one `verdicts.txt` in the build's log folder, and the check list runs single
tests of one build side by side in that folder. One check could therefore
count another's verdict, so a failing test could be reported as passing.

The testbench build itself is bounded by one file. The tests' initial block
becomes a 43,558-line coroutine (Vtb_top_tb_top__1.cpp, 3.8 MB), which
Verilator cannot split and which g++ compiles at -O1 in about three minutes
on one core. The other 53 files take about two minutes on four cores, so more
than four compile jobs do not shorten the build.

## Fix

The runner (tests/run.py) now starts, among the ready checks, the one with
the longest chain of remaining work, from the times of the last run or
tests/check_times.txt. A check line can say `cores N`. The check then takes N
of the CHECK_JOBS slots and gets CHECK_CORES=N, which the testbench builds
and the protocol and test plants use as their job count. A later check starts
in front of a waiting check of several cores only if it should end before
enough cores are free. On a time-out the whole process group of the check is
killed. Each verdict line gives wall and CPU time, and the run ends with the
critical path, the wall time and the load average. `tb/run_tests.sh` keeps a
verdict file per call.

The seven clock-loss tests that wait for a full recovery (13.7 to 24.2 ms of
simulated time) moved to tests/long_checks.txt on both builds, with
check-tb-builds-long comparing their DAC streams. So did the three planted
runs that alone approach or pass 20 minutes under load (check-sequencer-plants,
check-io-planted and check-tb-protocol-plants, which builds ten copies of the
whole design). `make test-long` runs them with the same runner. CI keeps
loss_stale_lock on both builds, which checks detection within the bound, zero
DAC output and dac_clk on the fallback clock, and latency_fixed, which goes
through a loss and relock.

## Results

| Run | Commit | Checks | Wall | CPU | Load average |
|---|---|---|---|---|---|
| `.ci/run`, clean clone, 12 jobs | 933b14d | 139 passed | 45 min 43 s | not recorded | 15 to 50 |
| `make test`, old list, clean clone | 790826e | stopped at 104 of 139, 1 timed out | 75 min (stopped) | not recorded | 4 to 74, mean 33 |
| `make test`, new list, empty build folder | e96e420 | 122 passed | 43 min 51 s | 155 min | 14 to 49 |
| `make test-long`, after the run above | 7abd2d3 | 20 passed | 41 min 22 s | 144 min | 11 to 39 |

The new CI run started with no build products in the build folder, in the
order given by the times of the first run. Its critical path was
check-lib-cells alone (715 s, 853 s of CPU on its own parallel jobs), and the
testbench builds took 77 s and 92 s with four jobs each. It ran with the
runner of commit e96e420, before the fix for checks of several cores, so
check-host-planted, check-tb-test-plants and check-tb-reset-plant were left
to the last seven minutes.

The test-long run found both testbench builds made. Its critical path was
check-tb-fpga-loss_power_on_mode (716 s), and the three planted runs took
584 s (check-io-planted), 671 s (check-sequencer-plants) and 706 s
(check-tb-protocol-plants, 2,317 s of CPU on four cores). The sequencer plants
took 671 s here against more than 2,400 s in the first run, so the planted
runs move with the load by a factor of three or more.

The table below puts the lists and runners side by side on equal terms. Each
figure is the scheduler's own estimate (`tests/run.py --estimate`, and a
model of the old runner's queue), from the wall times of the two runs above,
which were taken at four jobs under load. They are estimates, not
measurements at 12 jobs.

| List and runner | 4 jobs | 12 jobs | Critical path |
|---|---|---|---|
| old list, old runner | 66.4 min | 24.6 min | the same as below |
| old list, new runner | 64.4 min | 21.5 min | tb-fpga, loss_power_on_mode on the FPGA build, 13.5 min |
| new list, new runner | 42.9 min | 14.3 min | check-lib-cells, 11.9 min |

The new order alone gains little at four jobs, where the machine is full
anyway, and about three minutes at 12. Most of the gain comes from the checks
that moved out.

## Not run

`make test` was not run again with the runner fixes of commits 7abd2d3 and
82f7e8a, and no run used 12 jobs, so the CI time at 12 jobs is an estimate.
`make release` was not run. Its summary writer was checked on commit 2c555ad
with `make release-planted`, whose short release of four targets failed as it
must on release-planted-failure (exit 1 in its recipe, 2 from make) and on a
target that does not exist, with the other two passed.

## Runs with 12 jobs after the merges

Three clean clones later ran `bash .ci/run` with CI=true, an empty HOME and
12 jobs, on the checks list that the other work of the release had grown to
138 checks:

| Commit | Result | Wall time | Critical path | Load average |
|---|---|---|---|---|
| 6924435 | 134 passed, 1 failed (check-core-lint on a new assertion) | 18 min 45 s | | 9 to 24 |
| f4d31aa | 137 passed, 1 failed (check-lib-cells-planted on a stale planted copy) | 26 min 49 s | check-lib-cells, 17 min 1 s | 5 to 25 |
| bfb6f5a | 138 passed | 17 min 21 s | tb-fpga and latency_fixed on the FPGA build, 10 min 9 s | 1 to 13 |

Both failures were fixed before the last run. The wall time follows the
machine's load more than the list: at a load near 25 check-lib-cells alone
took 17 minutes.
