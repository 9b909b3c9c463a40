# jiujiang-rts echo generator

This is the pre-silicon prototype of the radar target simulator chip's
micro-Doppler echo generator, on a Lattice ECP5 LFE5U-85F (grade 8,
CABGA756). It captures a frame of the radar's transmitted chirps from the ADC
at 60 MS/s into SDRAM, sums the echo of 128 scatterers (8 objects of 16) at
about a nineteenth of real time, and replays the echo on the radar's chirp
triggers during a later frame of the same shape. The RTL is the chip's own.
Clock gates, dividers, SRAMs, the delay memory and the I/O cells are library
cells with a behavioural chip binding and an ECP5 binding, and both builds
are checked sample by sample against a bit-exact C++ model.

## Documents

| Document | Contents |
|---|---|
| doc/spec.rst | numbers and formats, kinematics, lanes, combiner, cell contracts, frame, capture and replay rules, SDRAM controller, frame-buffer protocol, domain resets, lost clock |
| doc/interface.rst | ports, pins and banks, clocks, host protocol, register map, where requests meet |
| doc/units.rst | unit ports and crossings |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/test_plan.rst | top-level tests and what each covers |
| runs/ | run records: model figures, Murphi, out-of-context timing, place and route |

## Building and testing

The test command is `make test`. It runs every check listed in
tests/checks.txt (lint, model tests, cell and primitive model tests, unit
testbenches, the model comparisons, the top-level testbench on both builds,
the constraints check, yosys synth_ecp5 of the whole design, nextpnr
--pack-only and the planted faults) and ends with the pass and fail totals.
A check listed in tests/known_misses.txt still runs and counts as failed,
with its reason printed. `bash .ci/run` installs the Debian packages it needs
and then runs `make test`. It expects yosys, Verilator 5, Icarus Verilog,
nextpnr-ecp5 and the Trellis database, which come with the machine image.

Full-size runs are outside CI:

| Target | What it runs |
|---|---|
| `make pnr` | nextpnr-ecp5 place and route of fpga_top on the committed seed, with the summary and placement picture |
| `make pnr-seeds` | the committed seed and three others |
| `make model` | the C++ model build and the Murphi models of the frame-buffer protocol |
| `make model-figures` | quantization error and micro-Doppler spectra from the model |
| `make core-ooc` | one echo lane with its delay memory, out of context at 67 MHz |
| `make check-sdram-timing` | the SDRAM controller out of context at 178 MHz |

## Layout

| Folder | Contents |
|---|---|
| rtl/lib | chip library cells, behavioural binding |
| rtl/core, rtl/io, rtl/top | the design |
| fpga | fpga_top, LPF, pin plan; fpga/lib the ECP5 binding, fpga/sim the primitive models |
| model | bit-exact model, float reference, tables generator, scenarios, spectra, model tests, Murphi |
| tb | top-level testbench and device models; tb/unit the unit testbenches |
| tests/cases | test inputs written by the project |
| scripts | constraints, clock, documents and planted-fault checks, place-and-route summary |
