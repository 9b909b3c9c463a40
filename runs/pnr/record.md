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

## Complete design, seeds 1 to 4

With the clock-loss monitor, the trace capture, the clock gates and divider,
the host bridge's tags and block reads and the counters in, and the replay
reader and write ports taking every decision from registers, the netlist of
commit 4c321bc was synthesized with `make check-synth` and the four seeds
were started side by side with `make pnr-seeds` (static placer, router1).
The machine carried a load of 30 to 44 on 15 cores from simulations at the
same time, though each nextpnr process kept about 90 % of a core.

    Info:          TRELLIS_COMB:   34657/  83640    41%
    Info:            TRELLIS_FF:   38430/  83640    45%
    Info:                DP16KD:     143/    208    68%
    Info:            MULT18X18D:     108/    156    69%

Utilization (all seeds): 34,657 TRELLIS_COMB, 38,430 FF, 81 TRELLIS_RAMW,
143 of 208 block RAMs, 108 of 156 MULT18X18D, 3 of 4 PLLs, 2 of 2 DCSC and
143 of 365 I/O. Placement took about 21 minutes a seed. No seed finished
routing. Seeds 1, 3 and 4 were stopped after 66 to 68 minutes of routing,
and seed 2 after 83 minutes, because at their rate none could finish within
the working session. Where each stood:

| Seed | Routed for | Router iterations | Arcs left of about 184,500 |
|---|---|---|---|
| 1 | 67 min | 196,000 | 125,419 |
| 2 | 83 min | 480,000 | 56,012 |
| 3 | 66 min | 125,000 | 149,146 |
| 4 | 67 min | 211,000 | 128,026 |

The pipelined netlist before it (commit 9d10562) routed in 32 to 43 minutes
with about 154,000 arcs. The only timing figures of this run are therefore
the placer's estimates, which for the earlier netlist came out below the
routed figures (sdram 99.0 and 106.9 MHz estimated, 130.3 and 124.3 MHz
routed):

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | 9d10562 seed 1 |
|---|---|---|---|---|---|---|
| adc | 60.0 | 95.9 | 95.7 | 104.8 | 99.7 | 85.0 |
| core | 50.0 | 50.5 | 53.9 | 48.8 | 50.1 | 56.9 |
| dac | 60.0 | 67.3 | 81.6 | 70.3 | 74.4 | 78.5 |
| sdram | 133.3 | 82.8 | 93.7 | 89.2 | 76.1 | 99.0 |
| usb | 60.0 | 83.3 | 80.9 | 93.1 | 87.0 | 58.5 |

The estimates are 10 to 20 % below those of the earlier netlist on the sdram
and core clocks, although the sdram side out of context went from 156 to
176 MHz to 180 to 192 MHz (the out-of-context timing run record). The design
grew by about 3,600 LUTs, 2,900 FFs and 16 block RAMs, and the router needs
30,000 more arcs and more iterations per arc, which points at congestion
more than at logic depth. We did not find which paths set the estimates,
because nextpnr reports critical paths only after routing. The next step is
one complete routed seed to read the worst paths of the sdram and core
clocks, then placement constraints for the SDRAM side next to its pins.

The sign-off (every clock and hold met on the committed seed and on one of
three others, all four reported) is not met. The placement picture is still
that of the 9d10562 netlist, because no seed of this netlist finished.

## Why the routes of the complete design stalled

To find the cause we placed both netlists again without routing, with the
same nextpnr command as `make pnr` and `--no-route --write placed.json`
(seed 1, static placer, no floorplan): the pipelined netlist of commit
9d10562, which had routed in 32 to 43 minutes, and the complete netlist of
commit 4c321bc, which had not. scripts/congestion_estimate.py then spread
each net's expected wire length evenly over its bounding box (the RUDY
estimate, global clock nets left out) and charged it to the unit that drives
the net. The netlists themselves were compared by fanout and control sets.

| Figure | 9d10562 | 4c321bc |
|---|---|---|
| flip-flops, control sets (clock, reset, enable) | 35,720, 480 | 38,608, 616 |
| placer's wire length after refinement | 377,436 | 512,862 |
| routing demand, total | 658,583 | 854,095 |
| demand, 95th percentile of used tiles | 139.7 | 167.7 |
| demand, peak tile | 344.7 (x 59, y 34) | 586.4 (x 64, y 58) |
| lanes' share of the hottest 5 % of tiles | 81.0 % | 80.9 % |
| lane nets, total demand | 319,082 | 403,349 |
| largest clock enable of a lane | 608 loads, from a valid flop | 2,949 loads, from a LUT |

The hot tiles are the multiplier rows (y 34 and 58), and in both netlists
they carry the lanes' buses into the multipliers: in the window x 52 to 68,
y 54 to 62 of the complete netlist, the delay taps (tap_i, tap_q) take
40.4 % of the demand and the coefficients 11.7 %, against 12.4 % and 8.1 %
in the same window around the older peak. The reason is that no lane stays
together. Each lane's 4,800 to 5,000 cells spread over most of the device
(x spans of 98 to 120 tiles, a standard deviation of 17 to 29 tiles in x),
so every lane's buses cross the multiplier rows where all eight lanes meet.
The clock gates made this worse: in the FPGA binding a gate becomes a clock
enable, and each lane's enable was one LUT output reaching all 2,949 of the
lane's registers, block RAM read enables and sine ROM, with a bounding box of
72 x 47 to 105 x 62 tiles. The eight enables add 22,000 of demand on their
own and tie every register of a lane into one net the router must reach
across the device.

The other suspects were checked with the same figures:

- The motion-table read multiplexer (64 block RAMs into one LUT tree, its
  row select driving 1,065 and 1,185 LUTs) is the same in both netlists and
  takes 7.2 % of the hot tiles (5.2 % before), 3.9 % in the peak window. It
  is not what changed, so it is left as it is.
- The delay memory's write bus to the 32 banks takes 2.7 % of the hot tiles
  (0.7 % before), because the banks followed their spread lanes.
- The SDRAM controller's command path was spread between its data pins at
  the top (x 6 to 114, y 0) and its address pins at the bottom right (x 96
  to 119, y 95): the three alignment stages and the bottom stage sat
  anywhere between y 4 and y 93. Its nets are not among the hot ones, but
  they are long.
- The trace capture's rings take 0.5 % of the hot tiles.

The cause is therefore the lanes' placement, and the fixes keep each lane
together:

- Each gate enable is now a register of its own (rtl/core/echo_core.sv). The
  scheduler gives its lane decision a cycle ahead, and the core registers
  the product with the frame's object enables. A testbench assertion checks
  every cycle that the register equals the expression it replaces, and the
  planted mutant lane_gate_stale shows the assertion failing. The chip
  binding's clock gate is unchanged and takes the same enable, now from a
  flop.
- fpga/floorplan.py, run by nextpnr's `--pre-place`, gives each lane a
  quarter of one multiplier row (13 multipliers, exactly a lane's need) and
  the block RAM row beside it, puts the kinematics unit in the bottom band
  with two block RAM rows for its motion tables, and holds the SDRAM
  controller's last command stages beside the address pins. The floorplan
  document explains the regions.

## First floorplan, seeds 1 to 4

The netlist of commit 28d5de9 (the registered gate enables) was placed and
routed with the first floorplan, lane regions of exactly one quarter of a
band (x 1 to 31, 32 to 60, 61 to 91, 92 to 125; y 23 to 46 and 47 to 70),
by `make pnr-seeds`, the four seeds side by side on a machine that carried
other jobs at a load of 25 to 70 on 15 cores. A first start had given the
kinematics band a single block RAM row for its 64 motion-table blocks, and
the static placer's legaliser searched for 7 minutes without end. That run
was stopped, and the floorplan script now counts each region's block RAMs
and multipliers against its sites.

Seeds 2 and 4 then stopped in the static placer's strict legalisation with
"Unable to find legal placement for all cells". Seeds 1 and 3 placed, with a
wire length of 383,549 and 391,115 against 512,862 without the floorplan.
Seed 1 routed in 35 minutes (router1, 183,836 arcs, against 66 to 83
minutes of routing that had left 56,000 to 149,000 arcs unrouted) and met
every clock with no hold violation:

    Info: Max frequency for clock '$glbnet$usb_clkout$TRELLIS_IO_IN': 72.87 MHz (PASS at 60.00 MHz)
    Info: Max frequency for clock                   'chip.dac_clock': 82.40 MHz (PASS at 60.01 MHz)
    Info: Max frequency for clock         '$glbnet$chip.sdram_clock': 140.31 MHz (PASS at 133.33 MHz)
    Info: Max frequency for clock    '$glbnet$osc_clk$TRELLIS_IO_IN': 77.66 MHz (PASS at 25.00 MHz)
    Info: Max frequency for clock           '$glbnet$chip.adc_clock': 94.78 MHz (PASS at 60.01 MHz)
    Info: Max frequency for clock          '$glbnet$chip.core_clock': 57.70 MHz (PASS at 50.00 MHz)

Seed 3 routed in 53 minutes and met every clock as well (MHz):

| Clock | Target | Seed 1 | Seed 3 |
|---|---|---|---|
| adc | 60.0 | 94.8 | 94.5 |
| core | 50.0 | 57.7 | 61.9 |
| dac | 60.0 | 82.4 | 85.3 |
| sdram | 133.3 | 140.3 | 148.9 |
| osc | 25.0 | 77.7 | 76.2 |
| usb | 60.0 | 72.9 | 76.3 |

Seed 1's worst sdram path was no longer logic: the pin reset synchronizer, placed
near the top at (66, 16), drove an inverter at (92, 16) and from there the
reset of the address pads at (119, 95), 0.68 ns of logic and 6.45 ns of
routing in 7.13 ns. The core clock's worst path ran from a set-up port
register to the dac_spi_sclk pad, 2.92 ns of logic and 14.41 ns of routing
in 17.33 ns.

What changed for the final netlist, from these runs and from the crossing
report and I/O budgets made on seed 1 (the sign-off run record):

- The lane regions reach four columns into their neighbours and the two
  bands share three rows, for the two seeds that did not legalise.
- The pin reset synchronizer and its inverter sit at the centre of the
  device, between the two SDRAM pin sides.
- The write ports read their staging memories through the block RAMs'
  output registers (0.97 ns clock-to-output in nextpnr's model instead of
  4.26 ns), in place of the controller's word registers.
- Each bidirectional pad keeps its own output-enable flop, which synthesis
  had merged into one for the 64 DQ pins.
- The clock monitor's activity bit is registered before its crossing.
- The design gained the host bridge's falling-edge TXE# sample and the END
  priority of port 3 (work done alongside this run).

## Final netlist, seeds 1 to 4

The netlist of commit 17328b1, with every fix above and the overlapping lane
regions, was synthesized and placed and routed by `make pnr-seeds` (static
placer, router1, no allow-fail or allow-unconstrained option), the four seeds
side by side while the machine also ran simulations at a load of 20 to 50.
The floorplan script put 4,764 to 5,016 cells in each lane region, 4,696 in
the kinematics band, 19 and 17 in the two SDRAM command regions and 3 in the
pin reset region, and every region held its block RAMs and multipliers.

Seeds 1, 3 and 4 met every clock with no hold violation:

| Clock | Target MHz | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| adc | 60.0 | 94.4 | 97.0 | 96.8 |
| core | 50.0 | 64.8 | 61.6 | 65.4 |
| dac | 60.0 | 78.4 | 80.7 | 84.2 |
| sdram | 133.3 | 144.5 | 140.4 | 137.5 |
| osc | 25.0 | 77.3 | 75.9 | 78.9 |
| usb | 60.0 | 69.9 | 64.7 | 66.4 |
| placement, routing (min) | | 10, 22 | 10, 41 | 13, 41 |
| whole run (min) | | 42 | 61 | 63 |

Utilization, the same on every seed: 34,759 TRELLIS_COMB (41 %), 38,384
TRELLIS_FF (46 %), 143 of 208 block RAMs (135 PDPW16KD and 8 DP16KD in the
netlist), 108 of 156 MULT18X18D, 3 of 4 PLLs, 2 of 2 DCSC and 143 of 365 I/O.

Worst path of each clock (ns: total, logic, routing), from
`scripts/pnr_summary.py --paths`:

| Clock | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|
| adc | 10.60, 3.62, 6.98: capture word RAM into the incomplete-frame flag | 10.31: the same | 10.34: trace window into the same flag |
| core | 15.44, 5.57, 9.87: bridge frame shape into the capture enable | 16.23, 3.82, 12.41: kinematics range multiplier's limb index into its product | 15.29: the displacement multiplier, the same path |
| sdram | 6.92, 0.50, 6.43: top_mask into the DQM pad at the far left | 7.12, 0.68, 6.45: pin reset into an address pad | 7.27, 0.50, 6.78: top_mask into the DQM pad |
| dac | 12.75: replay entry into its lateness | 12.39: the same | 11.87: the same |
| usb | 69.9 MHz | 64.7 MHz | 66.4 MHz |

The sdram clock is now limited by single long wires to the pads, with no
logic left on them: the mask register is one flop for eight pads spread over
the top edge, and the pin reset must reach both edges. On seeds 3 and 4 the
core clock's worst path is the kinematics multipliers, which sit in
multiplier row 10 at the top while the engine sits in its band at the
bottom, as the floorplan document explains; it keeps 3.8 to 4.7 ns.

Seed 2 placed its lanes but stopped in the simulated-annealing refinement:
its log shows iteration 10 of the refinement (wire length 383,157) and then
nothing more for 34 minutes, while the process used a full core. It was
stopped and run again alone from the same command, and the second run
stopped at the same iteration with the same figures, so it is reported as
not placed. The first floorplan's seeds 2 and 4 failed differently, in the
strict legalisation. The sign-off condition (every clock and hold met on
the committed seed and on at least one of three others, all four reported)
is met by seeds 1, 3 and 4.

This run's `make pnr-seeds` stopped with an error when seed 2 was stopped,
before its summary, so the table was printed by `scripts/pnr_summary.py` on
the four seed folders. The target now cuts a seed off after PNR_TIMEOUT
(7,200 s then, 5,400 s since the four seeds run side by side within the target), keeps going with the others and always prints the summary of all
four, in which a seed without a report counts as failed. The crossing report and the I/O budgets of seed 1 are in the sign-off
run record and the clock and reset plan and I/O timing budgets documents.
The placement picture (placement.png) is seed 1's, with the floorplan's
regions outlined. ecppack packed seed 1's configuration into a compressed
bitstream of 1,299,267 bytes in 10 s (`ecppack --compress`, the command of
`make bitstream`), which stays under build only.

## The annealer stall, and the lane bands

The netlist with per-lane SDRAM pin registers, the USB input delays and the
ADC receiver restart (commit 4fdbb43 for synthesis, run by `make pnr-seeds`
at commit c649d72) stalled as seed 2 had before, now on three seeds. Seed 4
placed and routed and met every clock with no hold violation:

```
Info: Max frequency for clock         '$glbnet$chip.sdram_clock': 152.53 MHz (PASS at 133.33 MHz)
Info: Max frequency for clock          '$glbnet$chip.core_clock': 68.59 MHz (PASS at 50.00 MHz)
pnr: 1 of 1 runs meet every clock with no hold violation (seed_4)
```

Seeds 1 and 3 printed iteration 10 of the annealing refinement and then
nothing for 33 minutes at a full core, and seed 2 stopped in the strict
legalisation. All three were stopped. The same netlist with the heap placer
failed on both seeds tried ("Unable to find legal placement for all
cells"), and with `--parallel-refine` the static placer reached the same
iteration 10 with the same figures, so the refinement was unchanged.

Each multiplier row of the LFE5U-85F has exactly 52 multipliers, and the
four lanes of a band need 13 each, so each band's one multiplier row was
full. Where the legaliser left a multiplier outside its lane's region, the
annealer's search for a new site near the cell, clamped into the region,
finds no multiplier and does not return. Each band now also takes a second
multiplier row (10 for the upper band, 34 for the lower), which gives it 104
multipliers for 52, and the floorplan script stops when a band's lanes need
more than four fifths of its multipliers or block RAMs. On the old rows it
stops with "the upper lanes need 52 of their 52 MULT18X18D, more than 80%".
The release run's `make pnr-seeds` is the place and route of this floorplan.

## Release run (commit 991616b)

`make pnr-seeds` ran inside `make release` on a fresh clone of commit
991616b, with the two-row lane bands, beside the release's other targets
(load average 10 to 35). Seeds 1, 2 and 3 placed and routed and meet every
clock with no hold violation. Seed 4's log stood at iteration 10 of the
annealing refinement from 04:04 to 04:41, and it was stopped by hand, 37
minutes into the stall and before the target's own limit of 90 minutes, so
the summary reports it without a report.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| sdram | 133.33 | 145.16 | 155.98 | 142.53 |
| core | 50.00 | 57.68 | 60.33 | 58.81 |
| dac | 60.01 | 81.35 | 82.29 | 84.78 |
| adc | 60.01 | 91.36 | 91.07 | 97.50 |
| usb | 60.00 | 77.14 | 74.01 | 80.72 |
| osc | 25.00 | 77.96 | 80.22 | 80.45 |
| Wall time | | 55 min | 88 min | 56 min |

```
pnr: 3 of 4 runs meet every clock with no hold violation (seed_1, seed_2, seed_3)
pnr: PASS
```

The design uses 34,660 TRELLIS_COMB, 38,435 flip-flops, 143 block RAMs, 108
multipliers, 3 PLLs, 2 DCSCs and 143 I/O, with 108 SIOLOGIC and 20 IOLOGIC
cells holding the pin registers. The sdram clock gained from the per-lane
mask, enable and pin reset registers (its worst paths are now inside the
controller), and the core clock lost about 7 MHz against commit 17328b1,
because each lane's region now spans two multiplier rows. The core clock's
worst path runs from the register file's command register across the
device, 14 of its 17 ns in routing. Seed 4's stall shows that another
region can still leave the legaliser without room on some seeds; which one
was not found. The bitstream of seed 1 packs (`make bitstream`), and the
placement picture is seed 1's.

## Release 1.1 run (commit cb1dc4c)

`make pnr-seeds` in the release 1.1 run placed and routed the four seeds side
by side in 20 min 27 s. Every seed met every clock with no hold violation, so
the seed 4 stall of release 1.0 did not come back on this netlist.

```
clock                     MHz      seed_1      seed_2      seed_3      seed_4
chip.adc_clock          60.01       85.4        92.7        88.4        87.2
chip.core_clock         50.00       62.2        65.0        61.2        59.0
chip.dac_clock          60.01       85.1        81.8        79.1        83.9
chip.sdram_clock       133.33      161.9       159.1       153.2       139.5
chip.sdram_pin_clock   133.33      801.3       801.3       801.3       801.3
osc_clk                 25.00       65.6        68.6        66.7        70.0
usb_clkout              60.00       74.3        69.5        71.5        69.8
TRELLIS_COMB   34752/83640    TRELLIS_FF     38451/83640    DP16KD 143/208    MULT18X18D 108/156
seed_1: 19 min in all, placement 6 min, routing 9 min, no hold violation
```

The core clock's worst path on seeds 1 to 4 now ends at the ADC set-up
port's SCLK enable, from the register file or the host command FIFO, with
about 14 ns of its 16 to 17 ns in routing.

## Release 1.2 run (commit cf560b3)

`make pnr-seeds` in the release 1.2 run placed and routed the four seeds side
by side in 28 min 15 s, beside the other release targets. Every seed met
every clock with no hold violation. The RTL differs from release 1.1 in the
capture's header overrun term only, and synthesis gave 64 more logic cells
(TRELLIS_COMB).

```
clock                     MHz      seed_1      seed_2      seed_3      seed_4
chip.adc_clock          60.01      101.6        99.4        99.9        93.3
chip.core_clock         50.00       67.7        63.6        68.3        65.1
chip.dac_clock          60.01       85.5        85.0        83.1        87.1
chip.sdram_clock       133.33      169.6       164.6       167.6       161.1
chip.sdram_pin_clock   133.33      801.3       801.3       801.3       801.3
osc_clk                 25.00       87.3        73.7        76.4        81.0
usb_clkout              60.00       76.9        78.0        77.0        81.7
TRELLIS_COMB   34816/83640    TRELLIS_FF     38451/83640    DP16KD 143/208    MULT18X18D 108/156
seed_1: 27 min in all, placement 10 min, routing 12 min, no hold violation
```

The same four seeds, run before the release from the capture mend's branch
with the same RTL (24 min 3 s), gave the same frequencies and worst paths on
every seed.
