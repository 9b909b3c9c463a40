# Four RTL defects after release 1.0

Four defects against the specification were mended together before release
1.1. Each has a top-level test on both builds, written from the
specification's rule by someone other than the author of the mend. All four
were run on the release 1.0 RTL before any mend and failed there on both
builds with identical lines. After the merge, `make test` on commit da2bcea
passed all 154 checks (10 min 43 s with 12 jobs), the four new tests
included.

| Test | Line on the release 1.0 RTL (both builds) | Mend |
|---|---|---|
| capture_abort_headers | `port 0 aborted frame (N 1) chirp 0 of buffer 0: a sample word 00000000f756f2fc where header word 1 belongs (expected 0000000100000000)`, in all nine aborted frames | adc_capture finishes a begun header, drops the queued words of a chirp whose START has not left, and takes no chirp into an aborted or finished frame |
| dry_chirp_skips | `SKIPPED_CHIRPS reads 0 3 us after the second trigger's due cycle, expected 1`, then 9 after the 40-trigger frame | dac_output leaves PUSH for HEAD when a chirp runs dry |
| sys_lock_domains | `DOMAIN_RESET 0x4 once: the adc domain was reset 270 ns after PLL_SYS lost lock`, and the dac domain after a single 0x8 | clock_reset clears the osc side of the DOMAIN_RESET toggles with the register file |
| clock_edge_changes | `capture.timestamp_enable changed from 1 to 0 at 1751220000 ps, where capture.clk has no rising edge; the nearest is at 1751217857 ps` | the enable follows the hold through a synchronizer, cleared asynchronously only in receiver steps 2 and 3 |

The capture_abort_headers window check first asked for chirps cut short,
which the mended capture never writes, so it failed on the mend for that
reason alone. It now asks for frames aborted with only the first chirp's
START written, which holds before and after.

The unit testbenches gained scenarios that fail on the old RTL: the capture's
abort_header, abort_early, abort_overrun, abort_align and end_held (for
example `cycle 407: frame 0 token 2 is 00000000010c10213, expected
00000000100000000`), the DAC side's cut_empty (`cycle 9522: 0 skips counted
by the due cycle, expected 1`), and in the clock_reset testbench a monitor
hold with the ADC clock running, where the old clock_reset gives `timestamp
enable changed off an adc edge`.

## Reset crossings

`make check-reset-crossings` was written for the fourth defect. On the
netlist of the release 1.0 RTL it found 14 unaccepted groups, among them
the timestamp enable (from `timestamp_hold`), the register file's counters
and the echo core's settings across the core's DOMAIN_RESET (`hold[0]`
against `register_hold`), the pulse_sync outputs into the register file and
the clock monitor, and the host tag counter. On the mended netlist every one
of its 136 groups matches one of three accepted rows. The joint reset of
cdc_fifo and cdc_handshake is one of them and is not mended (README, known
issues).

## The idle clear, tried and taken back

With the synchronized enable, a clock that stops before the hold reaches
the adc domain can count up to two stale edges when it comes back within the
hold, and the long test loss_power_on_mode then measured timestamps 0 and 1
sample off on the chip and FPGA builds, so check-tb-builds-long found their
DAC streams different. An extra asynchronous clear while the activity
detector finds the clock idle made the two builds agree there, but
loss_during_processing then measured -2 samples on both builds, outside the
test's bound of -1 to +4 (release 1.0 RTL: -1, the mend without the clear:
0). The cause of the two lost counts was not found, so the clear was taken
back and the stale-edge case is specified as it is.

| loss_during_processing, chip build | timestamps moved + frames held |
|---|---|
| release 1.0 RTL (commit 114b36e's build) | -1 |
| mends, commit 33916da | 0 |
| mends with the idle clear, commit a674cab | -2 (fails) |
