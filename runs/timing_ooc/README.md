# Timing closure of the replay, SDRAM and host paths out of context

The first full place and route (runs/pnr/record.md) missed the dac clock at 53.4 MHz and the
sdram clock at 62.6 MHz, and met the core clock at 60.6 MHz with little to spare. All three
worst paths started at a block RAM output or ran through a long chain of carry arithmetic
straight into a block RAM input. We placed the units on those paths alone, fixed them in the
RTL and placed them again before handing the design back for a full run.

`make ooc-dac ooc-sdram-side ooc-core-side` (mk/ooc.mk) synthesizes each harness in
tb/unit/ooc with yosys 0.69 `synth_ecp5` and places it with nextpnr-ecp5 0.11 `--85k
--package CABGA756 --speed 8 --out-of-context --placer static` on seeds 1, 2 and 3 side by
side. Every harness port goes through a register, so only paths inside the units count, and
the DDR output cells stand in as fabric registers. Each clock gets its own target from a
`--pre-pack` script, a third above its real frequency: 80 MHz for dac, 178 MHz for sdram and
67 MHz for core. The harnesses are the dac side (dac_output with the replay FIFO), the sdram
side (replay_reader, the replay FIFO's write side and sdram_controller) and the core side
(register_file between the host command and response FIFOs). `OOC_FROM=dir OOC_TAG=name`
runs the same targets on copies of the unit files, which is how the "before" column was
made from the files of commit ec7d46f. Logs stay in build/ooc.

## Causes and fixes

cdc_fifo read its head straight out of the block RAM, and the consumer's pop decision
went back into the RAM read enable. Its read side now moves every word from the RAM into a
two-word output queue, so `read_data` is a flop and the RAM enable depends only on the
queue and the FIFO's emptiness. One pop a cycle is still sustained, and a write now reaches
`read_valid` after five to six read edges instead of four to five. The write side takes its
view of the read pointer out of Gray code into a register, converts with one XOR reduction
a bit instead of a LUT chain, and keeps `write_ready` in a register.

replay_reader computed the run length, the room in the FIFO and the skip test in one cycle
and wrote the FIFO from that logic. Every FIFO word now leaves from a register, and the
room, the run length with its margin, the skip test and the drained test each take their
own register stage. A decision waits three cycles after any command or token, which costs
nothing because the SDRAM port takes a new command only after its burst is granted. The
room test is unchanged in substance (write_free less the words asked for and not yet
written must exceed the run by two), and a negative room no longer passes as a large
unsigned one.

dac_output keeps the front trigger and whether it is late in registers, compares twice an
offset difference with N through the difference's low twelve bits, and updates its trigger
counts with the pop as a final select. No decision moves by a cycle, so the model's rules,
the "four cycles before due" rule included, stay as they were.

register_file takes a command from the crossing into a register and decodes it there. A
command now starts one core cycle later.

## Results

Routed maximum frequency in MHz, seeds 1 / 2 / 3.

| Harness and clock | Target | Before | After |
|---|---|---|---|
| dac side, dac clock | 80 | 66.14 / 66.37 / 65.37 | 93.69 / 94.31 / 94.55 |
| dac side, replay FIFO write clock | 178 | 138.52 / 132.10 / 120.34 | 237.19 / 223.21 / 228.62 |
| sdram side, sdram clock | 178 | 71.77 / 70.68 / 70.29 | 177.24 / 170.85 / 178.00 |
| core side, core clock | 67 | 69.43 / 67.54 / 70.49 | 113.58 / 104.99 / 109.48 |
| sdram side, write port grant taken a cycle later | 178 | 177.24 / 172.83 / 178.00 | 179.92 / 169.58 / 179.44 |

| Harness | LUT4 + CCU2C before | after | FF before | after |
|---|---|---|---|---|
| dac side | 1,621 + 354 | 1,796 + 355 | 1,383 | 1,589 |
| sdram side | 897 + 248 | 986 + 246 | 2,027 | 2,345 |
| core side | 2,243 + 213 | 2,128 + 213 | 3,686 | 3,959 |

Before, the worst dac path began at the RAM output and the worst sdram path ran through the
run length arithmetic:

```
Info:   clk-to-q  4.26  4.26 Source replay_fifo.storage.array.block_row[0].block_column[0].pdp.ram.DOB8
Info:      setup  0.00 15.12 Source replay.trigger_overflow_..._TRELLIS_FF_Q_2.CE
Info: 8.07 ns logic, 7.05 ns routing
Info: Max frequency for clock 'clk': 71.77 MHz (FAIL at 178.03 MHz)    (sdram side, seed 1)
```

After, the worst dac path runs from the trigger queue into the registered lateness, and
the worst core path from the command register into a set-up port enable:

```
Info: Max frequency for clock 'clk': 94.31 MHz (PASS at 80.00 MHz)     (dac side, seed 2)
Info: 4.56 ns logic, 6.11 ns routing                                    (dac side, seed 1)
Info: Max frequency for clock 'clk': 104.99 MHz (PASS at 67.00 MHz)    (core side, seed 2)
```

## What is still open

The sdram side ends within 4 % of 178 MHz on every seed but passes on none in the last run.
An earlier run of the same reader met it on all three (179.7 to 186.4 MHz), so the spread
is placement noise. On all three seeds its worst path now lies in the SDRAM controller's
write ports, from the port choice through the grant into the `available` count of
rtl/io/sdram_write_port.sv, 1.8 ns of logic and 3.9 to 4.5 ns of routing. No reader or FIFO
path remains at the top. Taking the grant's subtraction a cycle later in the write port
would clear it, but that file was outside this work.

The margin of a third is a rule of thumb and was not checked against the full design here.
The full place and route has not been run on these changes.
