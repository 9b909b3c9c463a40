# Place and route runs

## First run, seed 1

The first full place and route ran on the integrated design with the static placer and
router1 (`make pnr`, nextpnr-ecp5 0.11, LFE5U-85F-8 CABGA756). The netlist was an
intermediate one: the SDRAM controller still drove its data pins through a tristate in the
top level, and the set-up ports did not exist yet. It took 89 min 48 s and ended with two
clocks short:

    ERROR: Max frequency for clock 'chip.dac_clock': 53.38 MHz (FAIL at 60.01 MHz)
    ERROR: Max frequency for clock '$glbnet$chip.sdram_clock': 62.55 MHz (FAIL at 133.33 MHz)
    Info: Max frequency for clock '$glbnet$chip.core_clock': 60.57 MHz (PASS at 50.00 MHz)

| Clock | Target MHz | Seed 1 MHz | Critical path |
|---|---|---|---|
| adc | 60.0 | 92.2 | capture FIFO write-side reset and pointer logic |
| core | 50.0 | 60.6 | command crossing RAM output to the motion table write decode, 6.8 ns logic and 9.7 ns routing |
| dac | 60.0 | 53.4 | replay FIFO RAM output into a carry chain of dac_output |
| sdram | 133.3 | 62.6 | replay_reader read length arithmetic into the replay FIFO write data, 5.3 ns logic and 10.7 ns routing |
| osc | 25.0 | 271.6 | |
| usb | 60.0 | 136.1 | |

Utilization: 29,619 LUT4 (35 %), 34,207 FF (41 %), 127 of 208 DP16KD, 116 of 156
MULT18X18D, 3 of 4 PLLs, 2 of 2 DCSC, 143 of 365 I/O. No hold violation was reported.

The clock plan held. nextpnr put PLL_SYS in PLL_UR next to the oscillator pin, PLL_ADC in
PLL_UL next to the ADC bit clock and PLL_FALLBACK in PLL_LR, and the ADC receiver's
ECLKSYNCB and CLKDIVF in bank 7. It derived every internal clock from the four input
constraints, through the clock muxes too, so the LPF needs no FREQUENCY NET line.

Both failing clocks are inside single units (replay_reader on the sdram clock, dac_output
on the dac clock), and neither path crosses a domain. The fixes belong to those units: a
register stage between the FIFO RAM output and the arithmetic that uses it, and the read
length sum taken a cycle earlier.

A trial with router2 on the next netlist did not converge (overused wires stuck at 12,000
to 14,000 after 16 iterations) and was stopped after 49 min, so the flow stays on router1.

## Seed comparison on the integrated netlist

The second netlist has the SDRAM pads inside the controller (108 SIOLOGIC cells, so the
SDRAM and USB pins are now registered in their I/O cells), the ADC and DAC set-up ports,
and 108 multipliers. `make pnr-seeds` ran seeds 1 to 4 side by side. Seeds 3 and 4 were
ended by a signal from outside the flow after about 90 min, still routing, so only seeds 1
and 2 have figures. They were not run again on this netlist, because the replay FIFO,
replay_reader, dac_output and register file were pipelined for timing in the meantime, and
the four seeds are due on that netlist instead.

    clock                 MHz      seed_1      seed_2
    chip.adc_clock      60.01      101.2        86.0
    chip.core_clock     50.00       57.9        61.2
    chip.dac_clock      60.01       52.4!       53.8!
    chip.sdram_clock   133.33       68.7!       62.1!
    osc_clk             25.00      251.3       291.2
    usb_clkout          60.00      130.9       143.2

Each seed took about 95 minutes with four runs in parallel. Neither run reported a hold
violation. The critical paths are the same as in the first run: the dac clock path starts at
the replay FIFO RAM output and runs through dac_output (8.9 ns logic, 10.2 ns routing), and
the sdram clock path starts at the synchronized dac reset and runs through replay_reader
into the replay FIFO (4.9 ns logic, 9.7 ns routing). The core clock passes with about 3 ns
to spare, its worst path going from the command crossing RAM to the motion table write
decode. The bitstream of seed 1 packs with ecppack (`make bitstream`).

runs/pnr/placement.png shows seed 1's placement (scripts/draw_placement.py): logic in two
shades of blue, block RAM in orange, multipliers in red, I/O in green, PLLs and clock muxes
in purple. The logic fills most of the die, and the block RAM and multipliers sit in the
device's own rows of them.

Unchecked so far: no run meets every clock, so the release condition (every clock and hold
met on the committed seed and on one other, all four seeds reported) is open. It has to be
checked again with `make pnr-seeds` on the pipelined netlist.

## Pipelined netlist, seeds 1 to 3

After the first runs, the replay FIFO read side, the replay reader, the DAC
output and the register file were pipelined (see the timing run record made
out of context). Their netlist, from the RTL of commit 9d10562, was synthesized
with `make check-synth` and placed and routed with the same command line on
seeds 1, 2 and 3 side by side. Seed 2 finished in 50 min (router1 32 min)
and seed 1, the committed seed, in 59 min (router1 43 min). From seed 2:

    Info: Max frequency for clock '$glbnet$chip.core_clock': 65.69 MHz (PASS at 50.00 MHz)
    Info: Max frequency for clock 'chip.dac_clock': 88.87 MHz (PASS at 60.01 MHz)
    ERROR: Max frequency for clock '$glbnet$chip.sdram_clock': 124.35 MHz (FAIL at 133.33 MHz)

| Clock | Target MHz | First run | Pipelined, seed 1 | Pipelined, seed 2 | Worst path on seed 2 |
|---|---|---|---|---|---|
| adc | 60.0 | 92.2 | 97.7 | 95.9 | capture window test into the grant crossing's data enable |
| core | 50.0 | 60.6 | 66.7 | 65.7 | scheduler write position into the speed bridge's read length, 5.4 ns logic and 9.8 ns routing |
| dac | 60.0 | 53.4 | 79.3 | 88.9 | dac_output state decode, 4.0 ns logic and 7.2 ns routing |
| sdram | 133.3 | 62.6 | 130.3 | 124.3 | ten LUT levels from the replay grant crossing through the reader's port 1 length and the skip crossing back to the grant crossing's acknowledge, 2.2 ns logic and 5.8 ns routing |
| osc | 25.0 | 271.6 | 221.5 | 293.1 | |
| usb | 60.0 | 136.1 | 77.8 | 86.3 | flag pad input register to the strobe pad output register |

Seed 1's worst sdram path is the same one, with 2.21 ns of logic and 5.47 ns
of routing.

Utilization of seed 2: 31,054 TRELLIS_COMB (37 %), 35,542 FF (42 %), 127 of
208 block RAMs (119 PDPW16KD and 8 DP16KD), 108 of 156 MULT18X18D, 3 of 4
PLLs, 2 of 2 DCSC and 143 of 365 I/O. Against the plan's estimates this is
31,054 of 44,400 LUTs (trace capture and the clock-loss monitor, about 3,000
LUTs and 16 block RAMs, are not built), 127 of 144 block RAMs and 108 of 108
multipliers. The placement picture is of seed 2.

The sdram clock still fails. Its path is logic depth inside the replay
reader's decision, with every cell within a few tiles, so the fix is another
register stage between the reader's handshakes and its port 1 command, not
placement. Out of context the same logic reached 169.6 to 179.9 MHz, which
shows that a third of margin out of context is not enough for this path. The
write port change of commit 26dee4e came later and is not in this netlist.

nextpnr reports no hold analysis for the ECP5 in this flow, so hold is
unchecked. The last edit to rtl/io/replay_reader.sv before the run was a
header comment, so the netlist matches the RTL of commit 9d10562.
