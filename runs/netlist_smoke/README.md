# Netlist smoke test

## Final netlist

`make netlist-smoke` ran again on the netlist of commit 17328b1, the one that
the final place-and-route run used (its JSON identical byte for byte to that
run's, by md5), and passed: all 32,976 DAC samples that the scoreboard
compared with the model matched. The whole target (synthesis, Verilator
build and run) took 42 min 34 s, the run itself 1,424 s, on a machine
loaded by place and route and other simulations. The planted run was not
repeated on this netlist.

## First run

`make netlist-smoke` at commit 5127302 ran the pedestrian test of the
top-level testbench on the synthesized netlist of fpga_top and passed. All
32,983 DAC samples that the scoreboard compared with the model matched, and
the DAC stream was identical to that of the FPGA build of the RTL.
`make netlist-smoke-planted` at the same commit ran the same test on a copy
of the netlist with one LUT4 inverted, and the scoreboard caught it.

## Netlist

The netlist is build/fpga/fpga_top.json from `make synth` (yosys 0.69,
`synth_ecp5`, 4 min 2 s), run at commit 790826e. The commits from there to
5127302 change the testbench, the PDPW16KD simulation model, the flow and
documents, and none of the files that synthesis reads. It is the netlist that
`make pnr` places and routes, taken before placement, so it has no routing
delays.

The target reads the JSON into yosys and writes it back to Verilog with
`write_verilog -noattr`, after three changes that touch no logic:

- `setparam` gives the three EHXPLLL cells the lock time of the chip_pll
  binding (10 us). It is a parameter of the simulation model only, which
  synthesis drops.
- The five `$scopeinfo` cells, which carry no logic, are deleted.
- The 106 TRELLIS_IO cells go back to the BB, OB and IB buffers they were
  made from (scripts/netlist_io_map.v), and `opt_clean` joins the wires that
  techmap left between the buffers and the pins. The yosys TRELLIS_IO model
  compares its T input with z, and Verilator takes that for a tristate at the
  top level and refuses it.

The netlist keeps 68,819 cells, the 68,824 of the synthesis report less the
five `$scopeinfo`.

| Cell | Count | Model |
|---|---|---|
| TRELLIS_FF | 38,608 | yosys, ecp5/common_sim.vh |
| LUT4 | 22,949 | yosys, ecp5/common_sim.vh |
| CCU2C | 4,686 | yosys, ecp5/ccu2c_sim.vh |
| PFUMX | 2,051 | yosys, ecp5/common_sim.vh |
| TRELLIS_DPR16X4 | 81 | yosys, ecp5/common_sim.vh |
| L6MUX21 | 58 | yosys, ecp5/common_sim.vh |
| PDPW16KD | 135 | fpga/sim |
| DP16KD | 8 | fpga/sim (yosys has a port list only) |
| MULT18X18D | 108 | fpga/sim |
| ODDRX1F | 17 | fpga/sim |
| IDDR71B | 5 | fpga/sim |
| EHXPLLL | 3 | fpga/sim |
| DCSC | 2 | fpga/sim |
| CLKDIVF, ECLKSYNCB | 1 each | fpga/sim |
| BB, OB, IB | 72, 32, 2 | fpga/sim (in place of TRELLIS_IO) |

We took common_sim.vh and ccu2c_sim.vh rather than cells_sim.v, which
includes them, because cells_sim.v also declares DP16KD as an empty
blackbox that would clash with the fpga/sim model. `NO_INCLUDES` keeps the
Diamond flip-flop and buffer wrappers out, since the netlist uses none of
them. scripts/netlist_sim.py picks each cell type's model from the yosys
`stat` table of the written netlist and stops if a type has none.

## Simulator and test

Verilator 5.046 built the testbench around the netlist with the flags of the
other top-level builds (`--timing`, `--x-assign unique`, `--x-initial unique`,
`-O2`) at `-j 4`, with `TB_NETLIST` defined. The run uses the flags of the
other top-level tests (`+verilator+seed+7`, `+SDRAM_DATA_DELAY_PS=4500`).
Verilator ignores the `specify` blocks of the yosys models, so every cell is
zero-delay.

Of the short tests, only pedestrian, cyclist and wheels enable all eight
objects, so only they drive every echo lane of the netlist. The three
simulate the same time, and we took pedestrian. The times below come from
the FPGA build of the RTL (`make tb-fpga` on the tree of commit bc102f8,
built at `-j 3`, then tb/run_tests.sh, the script behind
check-tb-fpga-<test>, three and then two tests at a time).

| Test | Objects | Simulated | Wall, FPGA build of the RTL |
|---|---|---|---|
| pedestrian | 8 | 5,045 us | 151 s |
| cyclist | 8 | 5,045 us | 160 s |
| wheels | 8 | 5,045 us | 154 s |
| early_trigger | 1 | 1,159 us | 44 s |
| latency_back_to_back | 1 | 1,156 us | 41 s |

Loading the 128 motion tables over USB takes 4,452 us of the pedestrian
test's 5,045 us. A one-object test loads 16 tables and is about four times
shorter, but leaves seven lanes gated off, so we kept the longer test.

## Result

```
netlist-smoke: pedestrian on the netlist of 5127302
netlist build: the frame number, protocol and reset-length checks follow the design's hierarchy and are not run
DAC stream digest pedestrian: 16cd4569d3f4eb23 over 32996 cycles
summary: 2 captures, 2 echoes, 5 grants checked, 6 dac frames (3 with echo, 0 frame numbers checked), 32983 samples compared, last capture burst 0 delayed 2 direct
simulated 5045 us, traffic 554 us
netlist-smoke: PASS (pedestrian, 32983 DAC samples match the model, 323 s wall)
```

| Figure | Netlist | FPGA build of the RTL |
|---|---|---|
| Verdict | PASS | PASS |
| Captures checked against the model | 2 | 2 |
| Echo buffers written, checked against the model | 2, 1 | 2, 1 |
| Replay grants checked | 5 | 5 |
| DAC frames, with echo | 6, 3 | 6, 3 |
| DAC samples compared, all matching | 32,983 | 32,983 |
| Frame numbers checked | not run | 3 |
| DAC stream digest | 16cd4569d3f4eb23 over 32,996 cycles | the same |
| Verilator build | 956 s | not timed |
| Run | 323 s wall, 315 s CPU, 16.0 us/s, 27 MB | 151 s wall, 38.2 us/s |

The whole target took 1,280 s, of which 956 s went to the Verilator build
(C++ at `-O1`, 4 jobs). The machine carried other place-and-route and
simulation jobs at a load average of 25 to 45 on its 15 cores, so the wall
times are upper bounds.

## Planted fault

`make netlist-smoke-planted` copies the JSON and inverts the INIT of the LUT4
that computes the next value of the register behind DAC data bit 5, I half
(`chip.replay.out_i_TRELLIS_FF_Q_DI_LUT4_Z_9`, INIT e400 to 1bff). The pin
then shows the complement of the design's bit, so a silent DAC reads I = 32.
The target passes only if the test fails with a DAC mismatch.

```
planted: chip.replay.out_i_TRELLIS_FF_Q_DI_LUT4_Z_9 (register chip.replay.out_i_TRELLIS_FF_Q_8, chip.replay.data_output.bit_register[5].ddr D0, dac_data[5]) INIT e400 -> 1bff
netlist-smoke-planted: PASS (caught after 373 s: 5045733000 ps ERROR DAC cycle 269012 (4495773283 ps): I 32 Q 0, model I 0 Q 0)
```

The planted run ended `FAIL pedestrian (12 errors)` with 0 samples compared,
and the target took 1,332 s with its own Verilator build (959 s).

## What had to change

Four things had to change. The first three stopped the Verilator build, and
the fourth would have started the PLLs earlier than in the FPGA build of the
RTL.

| Problem | Cause | Fix |
|---|---|---|
| `Parameter not found: 'INIT_DATA'` on every PDPW16KD | synthesis writes every parameter of the cells_bb.v port list, and the fpga/sim model lacked INIT_DATA | the model takes INIT_DATA ("STATIC"), as its DP16KD already did (commit bc102f8); check-primitives still passes |
| `Can't find definition of variable: 'DOMAIN_SDRAM'` and three more in tests.svh | the counter, underrun and gating sequences, added after the stand-in, used names that exist only with the hierarchy checks, so a `TB_STUB` build failed Verilator's lint too | the DOMAIN_RESET bits sit outside those checks and the gating sequence inside them (commit 5a0f532), and `make tb-chip TB_DUT=stub` builds again |
| `Assigning to input/const variable: 'usb_rxf_n'`, then `Unsupported: tristate in top-level IO: 'T'` | the yosys TRELLIS_IO model drives z onto an input pad and compares T with z | TRELLIS_IO goes back to BB, OB and IB for the simulation (commit 5127302) |
| EHXPLLL without LOCK_TIME_NS, so the model would lock after eight reference periods instead of 10 us | synthesis drops the model-only parameter | `setparam` puts back the chip_pll value (commit 5127302) |

With the same lock time the netlist starts up as the FPGA build of the RTL
does, and its DAC stream is the same cycle for cycle over the 32,996 cycles
from the first trigger. We did not run it without the lock time.

## Not checked

- The checks that follow the design's hierarchy do not run on the netlist:
  the frame numbers (REPLAY_FRAME through dac_output), the protocol checks
  and the one-holder check, the reset-length and END report bounds and the
  full-frame probes. The protocol, clock-loss, usb_stale_answer and
  clock_gating tests end on an error in a netlist build for the same reason.
- Only the pedestrian test ran on the netlist. No reset, clock-loss, trigger
  jitter or trace test did.
- Timing. The cells are zero-delay and the netlist is not the routed one, so
  the run shows the logic of synthesis and nothing about delays, hold or
  clock crossings.
- Unknown values. Verilator is two-state, and TRELLIS_FF starts at its reset
  value, so X propagation in the netlist is not seen. The Icarus four-state
  run of the whole design is still open.
- The I/O buffers run on the fpga/sim models, not on the yosys TRELLIS_IO
  model.
