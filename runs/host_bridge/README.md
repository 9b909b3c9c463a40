# Host bridge: TXE# at any edge and the register file reset

The host bridge sent an answer byte every USB cycle on the assumption that
TXE# stays high for at least two edges once it rises, and a reset of the
register file alone (PLL_SYS losing lock) left it waiting for an answer
until the next board reset. The interface's Host protocol now gives the
rules that replace both. This record covers the runs that decided them.

## Cause

Every USB pin is registered, so the byte for edge k + 1 leaves its register
at edge k, and a rising-edge sample of TXE# tells the bridge only after edge
k whether the chip took the byte at k. With TXE# high at edge k alone, the
chip refuses the byte at k and takes the one at k + 1. The Murphi model of
the answer path (model/murphi/host_answers.m, one rule per CLKOUT edge,
TXE# free at every edge) shows it in five edges for the bridge as it was
(counterexample answers_on_rising_samples): byte 0 is strobed at an edge
with TXE# high, and byte 1 is taken at the next. With TXE# held high for two
edges (`TXE_HIGH_EDGES=2`) the same bridge passes, which is the assumption
it rested on. No bridge that learns of edge k only after it can send an
exact stream faster than one byte every second edge, 30 MB/s.

The register file reset clears both host crossings, so neither the command
nor its answer survives it, and the bridge had no way out of its waiting
states short of a usb reset.

## Fix

TXE# is also sampled on the falling CLKOUT edge, 1.18 ns after the data
sheet's latest TXE# change at an even duty cycle. The sample tells the
bridge before edge k whether the byte on the pins goes, and it sets up the
next byte or the same byte again for edge k + 1, a two-way choice so that
the half-cycle path stays short. WR# still needs TXE# low two edges before.
In the FPGA build the falling-edge register is a slice flip-flop on the
inverted clock (check-lib-pack shows TRELLIS_FF with CLKMUX INV beside the
pin's TRELLIS_IO).

A command is cut short when the bridge sees a register file reset begin
between its last byte and its last answer word. The bridge then answers it
itself with status 0x06 in the answer's usual length, reading and dropping
the rest of a block write's data. A command that arrives while the reset is
already held waits for its end. The first version answered such a command
with 0x06 too, and every top-level test then failed on its first read at
3.33 us, which comes before PLL_SYS has locked:

```
FAIL trace_readout (0 s, exit 1): 3333000 ps ERROR usb: read 0x000000 answered status 0x06, expected 0x00
```

The new unit cases also found that RXF# high at one edge in every three met
every retry of a command's last byte, because a lone strobe is retried three
edges after the one refused. After a run of strobes that ended in a refusal
the bridge now lets a pseudo-random 0 to 3 of its next chances go by. A flag
that is never low at two edges two apart (two edges high in every four)
starves any bridge that keeps the interface's rules, so the tests leave that
pattern out.

## Results

check-host on the bridge of commit 790826e against the new unit testbench,
and on the new bridge (`make check-host`, and the same target with
`HOST_BRIDGE` set to the old file):

```
ERROR: read 0x102a78: status 0x00 value 0x01010100, expected 0x00 0x0001c317
...
check-host: FAIL, 202 errors, timed out

TXE# drop pattern 0: 0.292 bytes per cycle
block read of 65,536 bytes: 65563 cycles from the first command byte to the status byte, 1092.72 us at 60 MHz, data 1.0000 bytes per cycle, command to status 0.9996 bytes per cycle (60.0 MB/s)
set-up write cut by a register file reset: status byte 5 cycles after the register file reset
read cut by a register file reset: status byte 5 cycles after the register file reset
block read cut by a register file reset: 252 words before the zeros
check-host: PASS
```

| Check | Commit 790826e | Commit 4004ea1 |
|---|---|---|
| host_answers Murphi model, TXE# free at every edge | out of order after 5 edges | no error, 1,216 states |
| check-host, queued reads under random TXE# (50 %) | wrong bytes from the first refusal | exact |
| check-host, TXE# high 1 edge in 3, 4 or 5, 2 edges in 6 or 7, or at random (30 %, 60 %) | not reached | exact, 0.14 to 0.48 bytes a cycle |
| check-host, RXF# high 1 or 2 edges at periods 3, 5, 7 | not reached | exact |
| check-host, long block read with TXE# low | 65,563 cycles | 65,563 cycles, 60.0 MB/s |
| check-host, register file reset during a command | no answer (before this work) | 0x06 within 5 USB cycles |
| trace_readout, both builds | 1,092 us, 60.0 MB/s | 1,092 us, 59.97 MB/s, digests equal |

The old bridge's run fails at the first queued reads under random TXE#
stalls, so its later rows were not reached. Its figure for the long read is
the interface's earlier one.

## Not checked

The 1.18 ns window for the falling-edge sample is an assumed figure at a
50 % CLKOUT duty cycle. It has not been checked against routed delays,
because nextpnr reports no I/O timing here, and the board's trace delays
are unknown. No top-level test yet provokes a register file reset alone or
drops TXE# for a single edge on purpose. missing_extra runs random TXE#
stalls at the top level, which now include single edges.
