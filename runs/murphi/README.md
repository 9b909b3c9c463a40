# Murphi runs of the frame buffer protocol

`make model` (target `murphi`) checks model/murphi/frame_buffers.m with rumur 2025.02.02 (Debian
package), its generated C built by gcc 12 with `-O2 -mcx16` and run on 15 threads. The model has the
design's two input buffers and three echo buffers, two-token write FIFOs, a one-chirp replay FIFO
and two-chirp replay frames. Every run ended well inside the five-minute limit, so nothing was cut.

| Run | Resets | States | Rules fired | Time | Verdict |
|---|---|---|---|---|---|
| frame_buffers | all four domains and clock loss | 1,330,933 | 12,533,932 | 44 to 55 s | no error |
| frame_buffers_adc_dac_resets | adc, dac and clock loss | 408,582 | 2,883,882 | 10 s | no error |
| frame_buffers_no_resets | none | 227,970 | 1,107,141 | 4 s | no error |

Each run checks the four invariants, the assertions in the grant and report rules, deadlock (rumur's
stuttering check) and the liveness property "a newer echo is granted". The time range is the spread
over repeated runs on a shared machine.

## Counterexamples that shaped the protocol

The first version let the sequencer act on a reset as soon as it saw it, and nothing more. The model
stopped within 200 states each time, with the traces below. Each rule added in answer can be taken
out again by a constant, and `make murphi-counterexamples` checks that its trace comes back.

| Run | Rule taken out | First error | States |
|---|---|---|---|
| stale_capture_report | a reset outlasts the port's report latency | capture report for a buffer the capture does not hold | 180 |
| early_capture_grant | no capture grant until the adc reset is seen to end | invariant "holders agree with the sequencer" | 63 |
| grant_in_flight | the grant crossing is held in reset during an sdram reset | invariant "holders agree with the sequencer" | 23 |

Trace of stale_capture_report: the capture writes buffer 0 and its END, port 0 pops the END, the
core domain is reset and released, and only then does port 0 report. The fresh sequencer holds no
capture grant, so the report has no owner. Had it granted buffer 0 again in between, the stale report
would have passed for the new frame. The same trace exists for an adc reset.

An earlier version of the model kept the captured frames and complete echoes over an sdram reset. It
passed too (2,264,335 states, 68 to 99 s), and was changed when the domain reset table settled that
the SDRAM contents are not trusted after an sdram reset.

## Planted bugs

| Run | Planted bug | Caught by |
|---|---|---|
| replay_buffer_reused | processing may take the echo buffer that the replay holds | invariant "one owner per buffer", 5,408 states |
| input_buffer_leak | an echo report leaves its input buffer allocated | liveness "a newer echo is granted", 11,856 states |

With core or sdram resets on, the leak is not found, because those resets clear the whole table and
so always lead back to a fresh grant. This is why the liveness property is also checked with adc and
dac resets only, and without resets.
