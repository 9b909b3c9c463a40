# Four-state run of the whole design

`make four-state` runs fpga_top under Icarus Verilog 13.0 on both builds, the
chip build with the behavioural cells of rtl/lib and the FPGA build with the
ECP5 binding and the primitive models of fpga/sim. In the chip build every
register and memory starts unknown, as Icarus starts them, and no initial
block or testbench force sets one. The only initial values there are those of
the PLL model and of the simulation-only collision and round checks beside
the RTL. The runs below are on commit 5cf174f, on the shared 15-core machine
under the load of other jobs.

On the final RTL (the sources of commit 6924435) the list took three new
outputs, end_held of both write ports, the scheduler's lane_active_next and
clock_reset's adc_timestamp_enable, each as a checked control output, and the
Icarus copies rewrite the block RAM array's string-typed localparam. Both
builds then passed with 289 signals checked (chip 61 s, FPGA 159 s).

## Testbench

The testbench (tb/unit/top/four_state_tb.sv) is written for Icarus, because
the top-level testbench relies on DPI and on language features that Icarus 13
lacks. Its device models are small: an ADC serializer in two-lane mode with a
counting stimulus, chirp triggers on the ADC frame grid, a synchronous FIFO
USB chip, and one 64-bit SDRAM at CAS latency 3 whose read data returns 4.5 ns
late, as in the top-level testbench. The run goes through these steps:

1. The reset button is held for 2 us. PLL_SYS and PLL_ADC lock after 10 us,
   and the clock-loss monitor releases the adc and dac domains once the
   capture holds its word alignment.
2. The host reads ID and polls STATUS until no domain is in reset (35.4 us).
3. It writes the frame shape (two chirps of 32 samples, CAPTURE_OFFSET 4,
   FRAME_GAP 400, REPLAY_LATENCY 40), the processing settings, object 0 and
   entries 0 and 1 of its 16 scatterers' motion tables, and enables capture,
   processing and replay (57.7 us).
4. After the SDRAM controller's 200 us power-up wait, four radar frames of two
   chirps come 1,500 samples apart.
5. At 480.3 us the counters read 3 frames captured, 3 processed and 2
   replayed, and the run ends. The run fails unless each counter has reached
   one.

## Checks

tests/cases/four_state_signals.txt lists every output of the 68 design units
under echo_generator (the instances of rtl/core, rtl/io and rtl/top at every
depth, the eight echo lanes among them) and every pin of fpga_top. Each output
is either checked, with the clock and reset that it belongs to, or marked as
data. scripts/four_state_checks.py turns the list into the testbench's
checks and refuses a list that leaves any unit output out, so a new port
fails the run until it is placed. Valid, ready, enables, requests, grants,
write enables, pulses, state flags, configuration registers that steer
control, and the resets and clocks themselves are checked, 285 signals in 17
clock and reset groups. Addresses, lengths, samples, tokens, descriptors,
scenario parameters and read data are data, 124 outputs in all.

A checked signal must be known at every rising edge of its clock from the
edge after its reset is released. Two signals are checked under a qualifier
and sdram_dq may float, as the next section explains. An unknown value is
printed with its signal, clock and time. The run fails on any unknown value,
on any ERROR line (the behavioural memories' read-while-write checks among
them), if a group was never checked, or if the run stops short of its PASS
line, which it must reach within 2 ms of simulated time and 30 minutes.

| Clock, from the end of | Signals | Edges checked |
|---|---|---|
| osc_clk, reset_button_n | 9 | 11,958 |
| osc_clk, osc_rst_n | 11 | 11,956 |
| core_clock, osc_rst_n | 2 | 23,414 |
| core_clock, register_rst_n | 66 | 23,405 |
| core_clock, core_rst_n | 76 | 23,405 |
| core_clock, grant_rst_n | 3 | 23,402 |
| sdram_clock, osc_rst_n | 1 | 62,438 |
| sdram_clock, sdram_rst_n | 54 | 62,419 |
| adc_clock, osc_rst_n | 2 | 28,695 |
| adc_clock, adc_board_rst_n | 3 | 28,693 |
| adc_clock, adc_rst_n | 18 | 28,088 |
| adc_clock, capture_fifo_rst_n | 2 | 28,082 |
| dac_clock, osc_rst_n | 1 | 28,097 |
| dac_clock, dac_rst_n | 20 | 26,904 |
| usb_clkout, osc_rst_n | 1 | 28,698 |
| usb_clkout, usb_rst_n | 15 | 28,694 |
| usb_clkout, host_tag_rst_n | 1 | 28,087 |

## Results

| Run | Chip build | FPGA build |
|---|---|---|
| `make four-state` | pass, 0 unknown values, 97 s | pass, 0 unknown values, 156 s |
| The same, without the two qualifiers | fail, lane_last and usb_data | fail, the same two |
| `make four-state-planted` (chip build only) | fails as it must, naming bridge.core_frame_start | |
| `make four-state-list-planted` | refused, 3 outputs of memory.port3 unlisted | |

The run without qualifiers was `make four-state` with FOUR_STATE_LIST naming
a copy of the list from which the two qualifiers had been taken out. The two
builds checked the same edges, and they found the same two signals:

```
3241537 ps ERROR unknown value on pins.usb_data (usb_clkout)
12240000 ps ERROR unknown value on core.scheduler.lane_last (core_clock)
unknown on 15280 edges, last at 317820000 ps: core.scheduler.lane_last
unknown on 575 edges, last at 13107809 ps: pins.usb_data
```

The scheduler's lane_last has no reset. It rides with the slot, position and
sample index on the lane issue bus, and it is unknown from the core reset
until the first round at 317.8 us. Both readers take it only with
lane_issue: the lane stores it beside the other issue fields, and the round
tracker in echo_core ANDs it with lane_issue. It is never unknown while
lane_issue is high, so the list checks it under lane_issue.

The host bridge drives usb_data from its eight-byte answer queue, which has no
reset, whenever it owns the bus. Until each queue entry has been written once
the idle bus shows unknown bytes, from the end of the first command at 3.2 us
to 13.1 us. WR# is high at every one of those edges, so the FIFO chip takes
none of them, and the list checks usb_data while WR# is low. Note that a chip
tester would see these pins unknown for the first commands after a reset. A
reset of the queue (64 flops) would clear them, and no RTL was changed here.

The planted copy of speed_bridge.sv drops core_frame_start from the reset
branch. The first edge after the core reset then reports it, together with
the two idle flags derived from it:

```
12240000 ps ERROR unknown value on sequencer.sequencer_idle (core_clock)
12240000 ps ERROR unknown value on bridge.idle (core_clock)
12240000 ps ERROR unknown value on bridge.core_frame_start (core_clock)
```

Two design files are compiled from copies that scripts/icarus_sources.py
writes, because Icarus 13 has no inside operator (three lines of
clock_monitor.sv, expanded into comparisons) and asks for a cast on a
conditional of two enum constants (one line of host_bridge.sv). Each rewrite
must apply exactly as often as stated. Icarus also warns 27 times that an
always_comb or always_ff process with a constant part-select is sensitive to
the whole vector, which only adds evaluations, and 7 times that it ignores
unique on a case, so a unique violation would go unreported.

## Not checked

- Contents of memories and FIFO storage before their first write, and every
  output listed as data. An unknown data value is seen only when it reaches a
  checked signal or a pin.
- Registers inside a unit that never reach its outputs, and the library
  cells' own outputs. Synchronizer outputs are seen through the units that
  they feed.
- Unknown conditions that Icarus resolves. An if or case on an unknown value
  takes the else or default branch, so a unit can show a known output in
  simulation where silicon would take either branch.
- Resets other than the board reset (DOMAIN_RESET, PLL_SYS losing lock),
  clock loss and recovery, the trace capture in use and ADC or DAC set-up
  writes. Their outputs are checked, but only in the states this run visits.
- In the FPGA build the primitives' registers and block RAM outputs start
  from their configuration values, as the device does, so only the RTL's
  own registers start unknown there. The chip build is the stricter run.
- The device models check no interface timing. That is left to the
  top-level testbench.

The run is outside CI and is not listed in tests/checks.txt.
