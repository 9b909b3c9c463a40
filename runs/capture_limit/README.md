# Capture token limit

Frames of one- or two-sample chirps whose triggers came exactly at the token
limit, 3 + ceil(N / 2) cycles apart, were aborted by a header overrun when
CAPTURE_OFFSET + N equalled the spacing: N = 1 with CAPTURE_OFFSET 3 and
N = 2 with CAPTURE_OFFSET 2, four cycles apart. The Capture tokens rule
says the buffer fills only for chirps closer than that.

## Cause and mend

The capture takes a window sample a cycle after the sample's own cycle, so
a chirp's last sample word enters the word buffer in cycle t +
CAPTURE_OFFSET + N. When that is the next trigger's cycle, the word is still
queued and leaves ahead of the next chirp's START, which then starts a cycle
late. With N of 1 or 2 at the limit there is no cycle to spare, and the
overrun test counted a header as waiting in the very cycle in which its
header word 1 left, so the chirp after next aborted the frame. With N of 3
or more there is a cycle of slack.

The header's registers are read for that last token in the same cycle in
which an accepted chirp loads them, so we now accept the chirp then: a
header whose last token leaves in that cycle no longer counts as waiting.
The model's capture rule changed in the same way (commit 606565c).

## Tests

Each test was run on the present code and on the capture RTL and model rule
of commit 83b5095 put back (or planted).

| Test | Old rule | Present rule |
|---|---|---|
| capture_token_limit, top level, both builds (`make -k check-tb-chip-capture_token_limit check-tb-fpga-capture_token_limit`) | `N 1 CAPTURE_OFFSET 3: port 0 took an aborted frame, 2 of its 16 chirps written`, the same for N 2 with CAPTURE_OFFSET 2; the other 12 shapes whole | pass on both builds, 14 frames whole, the same DAC digest |
| model test capture_token_limit (17,280 runs) | `N 1, CAPTURE_OFFSET 3, chirps 4 cycles apart (limit 4): wrong outcome with C = 3 4 5 ... 16`, the same for N 2 | pass |
| unit scenario token_limit (15 frames, N 1 to 6) | `frame 3 (N 1, CAPTURE_OFFSET 3) aborted, expected whole`, the same for frame 6 (N 2) | pass |
| unit scenario token_close (13 close shapes, five chirps each) | pass | pass, 13 overruns |
| capture compare, 400 seeds, 70 of them at the limit | 11 seeds differ with the old rule planted in the RTL alone | pass |

The old rule is planted in each list (check-model-tests-planted,
check-io-planted and check-compare-planted), and each check catches it.

A sweep of the model at the limit and below it (the model test's shapes)
found every frame of five or more closer chirps overrunning with either
rule. Of the 52 closer frames of one to four chirps, the old rule captured
18 and the present one 28. The only four-chirp frame captured is N = 5,
CAPTURE_OFFSET 0, five cycles apart, so the stated bound of five is now
tight.

## Layout and sign-off

Before the merge, `make test` on the mend's branch (commit cf560b3, 5 jobs)
passed all 156 checks in 23 min 32 s, capture_token_limit on both builds
included. The RTL change reached the layout through a complete place and
route in `make release` on a fresh clone of cf560b3 (the release run
record): all four seeds meet every clock with no hold violation, 136
crossings within their bounds, 136 reset crossings all accepted, 21 I/O
budget paths positive, the netlist smoke test, the four-state run on both
builds, 98.9 % line coverage and the bitstream pass. test-long (23 of 24)
and the 15 ms lock-time run failed as in release 1.1, for the causes in the
README's known issues. No ECO was used.

| Seed 1 | Release 1.1 (cb1dc4c) | Release 1.2 (cf560b3) |
|---|---|---|
| sdram clock | 161.9 MHz | 169.6 MHz |
| core clock | 62.2 MHz | 67.7 MHz |
| adc clock | 85.4 MHz | 101.6 MHz |
| dac clock | 85.1 MHz | 85.5 MHz |
| usb clock | 74.3 MHz | 76.9 MHz |
| osc clock | 65.6 MHz | 87.3 MHz |
| logic cells (TRELLIS_COMB) | 34,752 | 34,816 |
