# SDRAM controller out of context

The controller was placed and routed alone (`make check-sdram-timing`), with
yosys synth_ecp5 and nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 178, a third above the 133.3 MHz
sdram clock. The pad cells' chip bindings stand in as fabric registers inside
a wrapper, because nextpnr places I/O logic only on constrained pins. The run
was made from the working tree of commit a490e5c, which added the controller.

The first run reached 158.5 MHz. The critical paths ran from the write
ports' staging RAM through the port select into the command register, so the
staging read strobe was registered with the command, the wanted burst length
was registered, and each block RAM output got a register before the port
select. The last two changes add pipeline stages and make the read latency 11
cycles from the command register to the port.

| Seed | Before | After |
|---|---|---|
| 1 | 158.5 MHz | 191.6 MHz |
| 2 | not run | 184.2 MHz |
| 3 | not run | 191.4 MHz |
| 4 | not run | 194.9 MHz |

Seed 1 after the change, from nextpnr's log (router's final figure):

```
Info:     Total LUT4s:       838/83640     1%
Info: 	              DP16KD:       4/    208     1%
Info: 	          TRELLIS_FF:    1238/  83640     1%
Info: Max frequency for clock 'clk': 191.64 MHz (PASS at 178.00 MHz)
```

Its worst path now runs from a staging read pointer through the carry chain
that compares it with the write count (rtl/io/sdram_write_port.sv). The pin
timing is not part of this run; its budget, with the assumed board and part
figures marked as assumed, is in the spec's SDRAM controller section.
