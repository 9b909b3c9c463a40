# Murphi runs of the frame buffer protocol and the replay stream

`make model` (target `murphi`) checks two models with rumur 2025.02.02 (Debian package), their
generated C built by gcc 12 with `-O2 -mcx16`. model/murphi/frame_buffers.m holds the sequencer's
table, the capture, the speed bridge, ports 0 and 3 and the replay reader, with the design's two
input buffers and three echo buffers and two-token write FIFOs. model/murphi/replay_stream.m holds
the reader, the replay FIFO and the DAC side, with FRAME tokens and skip and end requests carrying
the 2-bit sequence number, three-chirp frames and a nine-token FIFO. In both, every unit learns of
another domain's reset only through its own synchronizer, delivered by a rule of its own. The spec's
"Model and findings" subsection gives the model's content and its timing rules.

The first figures below came from one run of `make murphi` and of the then `make murphi-proposed`
with `MURPHI_THREADS=3`, and one of `make murphi-counterexamples`, which always runs on one thread so
that its traces are the shortest and the same every time. The machine was shared with other jobs
(load average near 28 on 15 cores), so times vary by a factor of about two between runs.

## Main runs

First run, on the replay reader that numbered frames by their grants:

| Run (`make murphi`) | Resets | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|
| frame_buffers | all four domains and clock loss | 818,290 | 6,549,962 | 42 s | no error |
| frame_buffers_adc_dac_resets | adc, dac and clock loss | 346,500 | 2,100,246 | 13 s | no error |
| frame_buffers_no_resets | none | 23,394 | 81,813 | 1 s | no error |
| replay_stream | core, sdram and dac | 332,718 | 2,509,495 | 2 s | fails: lag invariant (finding below) |
| replay_stream_sdram_dac_resets | sdram and dac | 92,559 | 706,269 | 1 s | no error |
| replay_stream_no_resets | none | 90,563 | 519,139 | 2 s | no error |

The failing run's states are those explored before the error, which vary between runs on several
threads (158,702 in an earlier run). Each run checks the invariants, the assertions in the rules,
deadlock (rumur's stuttering check) and the liveness property of its model.

After the fix below, the reader numbers frames by their FRAME tokens and the model's default
(`COUNT_FRAMES`) follows it. `make murphi MURPHI_THREADS=4` on the fixed design, machine still
shared:

| Run (`make murphi`) | Resets | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|
| frame_buffers | all four domains and clock loss | 818,290 | 6,549,962 | 30 s | no error |
| frame_buffers_adc_dac_resets | adc, dac and clock loss | 346,500 | 2,100,246 | 8 s | no error |
| frame_buffers_no_resets | none | 23,394 | 81,813 | 0 s | no error |
| replay_stream | core, sdram and dac | 2,429,764 | 21,498,151 | 35 s | no error |
| replay_stream_any_echo | as above, echo timing rule out | 3,917,308 | 35,293,610 | 69 s | no error |
| replay_stream_sdram_dac_resets | sdram and dac | 92,559 | 706,269 | 1 s | no error |
| replay_stream_no_resets | none | 90,563 | 519,139 | 1 s | no error |

It ends with `murphi: PASS (7 of 7 runs)`, and `make murphi-counterexamples` with 12 of 12 traces
caught, aborted_grants now run with `COUNT_FRAMES=false`.

Before this change the single model had every reset reaching every other unit in the same step,
and requests naming the frame by its buffer. Its all-resets run had 1,330,933 states (89 s with
`MURPHI_THREADS=3` on the same machine). A first version that kept the stream in the frame buffer
model had explored 12,955,256 states in 452 s without finishing, when it stopped on a request trace
(the request timing rule was not yet in), so the stream became a model of its own.

| | Before | After |
|---|---|---|
| Reset seen by other domains | at once | through its own synchronizer, any order |
| Skip and end requests name | the buffer | the 2-bit sequence number |
| Replay FIFO | one chirp token | nine FRAME and chirp tokens, three-chirp frames |
| DAC side request registers | one | offered and pending, as in dac_output |
| All-resets states | 1,330,933 | 818,290 and 158,702 (two models) |

## Finding: grants ended before their FRAME token

The replay_stream run fails first on the invariant that the DAC side's frame trails the reader's
grant by at most two grants. With that check set aside (run aborted_grants, `DAC_LAG=3`) the model
finds the harm, after 677,106 states:

```
reader takes answer                 r_sequence:1   frame 1
domain reset starts, d: CORE
reader writes FRAME token           FRAME(1), then the reader sees the reset and ends frame 1
reader takes answer                 r_sequence:2   frame 2
domain reset starts, d: CORE        frame 2 ends before its FRAME token
dac sees frame start                d_sequence:1   the DAC side takes frame 1
reader takes answer                 r_sequence:3   frame 3, written whole
reader takes answer                 r_sequence:0   frame 4, DAC side three grants behind
domain reset starts, d: CORE        frame 4 ends before its FRAME token
dac sees frame start, request: true end request for frame 1 (sequence 1), takes frame 3
reader takes answer                 r_sequence:1   frame 5
dac request enters crossing         skip.sequence:1
reader takes request                Assertion failed: reader moved by a request for an earlier grant
```

`replay_reader` added one to `sequence_number` on every grant in GRANT_WAIT, also for a frame that
then ended in FRAME_TOKEN through `core_in_reset`, so the sequence numbers ran ahead of the FRAME
tokens that the DAC side sees. The RTL rule broken is the replay reader's, that a request names the
frame it belongs to and the reader ignores any other. In the hardware it needs several core resets
and a grant that overtakes an end request within about 230 ns, and it costs one frame replayed
short or as zero.

Fix: the reader now adds one when it writes the FRAME token and takes a request only after that
token. The model checks the fixed rule in every `make murphi` run above, and check-io and
check-dac-model-compare pass on the changed reader. No top-level test reproduces the trace, because
it needs a grant to overtake a request within about 230 ns after three core resets.

Without core resets the DAC side trails by up to two grants, one more than the replay reader's
description says ("at most one frame behind" holds only when counted against the frames in the
FIFO).

## Counterexamples

Each rule or timing fact taken out again gives its trace in `make murphi-counterexamples`, which
took 82 s and ends with `murphi-counterexamples: PASS (12 of 12 runs)`. States are those explored
before the error.

| Run | Taken out or planted | First error | States |
|---|---|---|---|
| stale_capture_report | a reset outlasts the port's report latency | capture report for a buffer the capture does not hold | 1,840 |
| early_capture_grant | no capture grant until the adc reset is seen to end | invariant "holders agree with the sequencer" | 698 |
| grant_in_flight | the grant crossing is held in reset during an sdram reset | invariant "holders agree with the sequencer" | 601 |
| short_core_reset | a reset lasts until every synchronizer has seen it | invariant "holders agree with the sequencer" | 466 |
| replay_buffer_reused | planted: processing may take the replay's echo | invariant "one owner per buffer" | 39,291 |
| input_buffer_leak | planted: an echo report keeps its input buffer | liveness "a newer echo is granted" | 48,900 |
| aborted_grants | nothing, the finding above | reader moved by a request for an earlier grant | 677,106 |
| short_sdram_reset | a reset lasts until every synchronizer has seen it | reader moved by a request for an earlier grant | 1,893 |
| slow_request | a request crosses before the reader's second grant after it | reader moved by a request for an earlier grant | 53,531 |
| one_bit_sequence | one sequence bit instead of two | reader moved by a request for an earlier grant | 5,111 |
| no_drain_wait | the reader waits for the frame before to leave the FIFO | reader moved by a request for an earlier grant | 55,650 |
| request_without_sequence | planted: the reader ignores the sequence number | reader moved by a request for an earlier grant | 630 |

The stream runs take out one rule each from a base that passes: the no-reset model, or the model
with sdram and dac resets only for short_sdram_reset.

short_core_reset: the capture holds buffer 0, the core reset starts and ends before the capture's
synchronizer has seen it, and the fresh table counts buffer 0 as free while the capture still
holds it. stale_capture_report now goes differently than before: the capture writes its frame and
END after the core reset has begun, because it has not yet seen the reset, port 0 pops the END,
and an adc reset then sets the capture's synchronizer so that the core reset can end before the
report. short_sdram_reset: the DAC side misses an sdram reset and keeps its old frame
(sequence 1), and its end request for that frame stops the restarted reader's first frame, which
again has sequence 1. slow_request: an end request for frame 1, made when the reader is already
two grants further, waits through two more grants and stops frame 5, which has the same number.

## Host bridge answer path

model/murphi/host_answers.m takes the bridge's answer queue, its WR# and data
pad registers and its TXE# samples one CLKOUT edge per rule, with TXE# free
to take either value at every edge and a byte pushed into the queue or not at
every edge. The checker asserts the interface's WR# rule and that the chip
takes bytes in order, and the model's liveness property asks that the queue
can always drain. It leaves out the read side, the bus turnaround and the
register file reset, which the host path testbench covers (the host bridge
run record). One run of `make murphi MURPHI_THREADS=1` and one of
`make murphi-counterexamples` on commit 4004ea1, the machine shared:

| Run | Variant | Result |
|---|---|---|
| host_answers | falling-edge TXE# sample | no error, 1,216 states, 4,608 rules fired |
| host_answers_rising_two_edges | rising samples only, TXE# high for two edges at least | no error, 3,264 states |
| answers_on_rising_samples | rising samples only | the chip took a byte out of order, after five edges |
| answers_ignore_falling_sample | planted: a refused byte counted as taken | invariant "the bridge counts only bytes that the host received" |

Both targets passed as a whole, with 9 of 9 runs and 14 of 14 counterexamples.

## Not checked

The timing fact for requests rests on an estimate (a request crosses within about 230 ns, two
grants need about 240 ns for a frame of one short chirp) that no simulation has measured. The
models leave out the write ports' flush of staged words, the crossings' two release cycles, and a
reset that ends between a synchronizer's capture and its output. The new traces short_core_reset,
short_sdram_reset, slow_request and aborted_grants have no top-level test.
