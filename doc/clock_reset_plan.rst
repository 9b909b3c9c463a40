Echo generator clock and reset plan
===================================

Four clocks enter the device: the 25 MHz board oscillator, the ADC's bit and
frame clocks and the USB FIFO chip's CLKOUT. Three PLLs make the rest.
PLL_SYS runs from the oscillator and gives the core and SDRAM clocks.
PLL_ADC locks to the ADC bit clock and gives the DAC clock, so every echo
sample leaves phase-locked to the samples it was made from. PLL_FALLBACK runs
from the oscillator and stands in for PLL_ADC while the ADC clock is lost, so
the DAC is always clocked. Two clock muxes choose between PLL_ADC and
PLL_FALLBACK for the DAC clock and its quarter-period copy.

Every domain has its own reset. All of them are held from the osc domain,
asserted asynchronously and released by a two-stage synchronizer on the
domain's own clock, so a domain can be reset alone while its clock runs. What
a domain's reset does to the design is in the specification (Echo generator
specification, Domain resets). This document gives where each clock and
reset comes from and how long a reset lasts.

Clocks
------

===========  ==========  ==================================================  ==========================================
Clock        MHz         Source                                              Units and cells
===========  ==========  ==================================================  ==========================================
osc          25          osc_clk pin                                         clock_reset, clock_monitor, the PLL_SYS and
                                                                             PLL_FALLBACK references
core         50          PLL_SYS CLKOP                                       echo_core, speed_bridge, frame_sequencer,
                                                                             register_file, the core side of every
                                                                             crossing to the core
core / 2     25          chip_clock_divider (RATIO 2) on core, in            kinematics engine
                         kinematics_unit
sdram        133.33      PLL_SYS CLKOS                                       sdram_controller, replay_reader, the sdram
                                                                             side of their crossings
sdram_pin    133.33      PLL_SYS CLKOS2, 2.8125 ns after sdram               the two DDR outputs of sdram_clk and the
                                                                             synchronizer of their clock enable
adc_edge     210         adc_dco pin through ECLKSYNCB                       the five IDDR71B of the ADC receiver only
adc          60          CLKDIVF (DIV 3.5) on adc_edge                       adc_capture, adc_clock_probe, adc_trace
dac          60          dac mux: PLL_ADC CLKOP or PLL_FALLBACK CLKOP        dac_output, dac_trace, the read side of
                                                                             the replay FIFO
dac_90       60          dac_90 mux: PLL_ADC CLKOS or PLL_FALLBACK CLKOS,    the DDR output of dac_clk only
                         a quarter period after dac
usb          60          usb_clkout pin                                      host_bridge, the usb side of the command
                                                                             and response crossings
===========  ==========  ==================================================  ==========================================

The ADC frame clock is not a clock inside the device. It is deserialized as a
fifth data lane, and its word (1111000 when the boundary is right) sets the
word alignment (Echo generator specification, Word alignment).

The LPF constrains the four input clocks, and nextpnr derives every other
clock through the PLLs, the edge clock divider and the clock muxes, so the
LPF has no FREQUENCY NET line (Echo generator interface, Clocks and resets).
The pin of each input clock and the PLL and DCSC sites are in the pin plan
(Echo generator pin and bank plan, Clock inputs and PLLs and clock muxes).

PLLs
----

Each PLL is a ``chip_pll``, whose FPGA binding is one EHXPLLL with its
feedback from CLKOP. CLKOP runs at ``f_in x CLKFB_DIV / CLKI_DIV`` and the
VCO at CLKOP_DIV times that. The binding sets each output's coarse phase to
``DIV - 1 + phase / 8`` and its fine phase to ``phase mod 8``, with the phase
in eighths of a VCO period, so a phase of zero is ``CPHASE = DIV - 1``. RST is
the reset button itself, so the PLLs restart with every board reset.

=============  =====  ========  =======  =======  ==========  ==================  ==============  ====================
PLL            Input  CLKI_DIV  CLKFB    VCO      Output      DIV                 CPHASE, FPHASE  Result
                                _DIV
=============  =====  ========  =======  =======  ==========  ==================  ==============  ====================
PLL_SYS        25     1         2        400      CLKOP       8                   7, 0            core, 50 MHz
                                                  CLKOS       3                   2, 0            sdram, 133.33 MHz
                                                  CLKOS2      3                   3, 1            sdram_pin, 9/8 VCO
                                                                                                  periods later
                                                  CLKOS3      8                   7, 0            50 MHz, unused
PLL_ADC        210    7         2        420      CLKOP       7                   6, 0            dac (PLL_ADC side),
                                                                                                  60 MHz
                                                  CLKOS       7                   7, 6            dac_90, 14/8 VCO
                                                                                                  periods later
                                                  CLKOS2, 3   7                   6, 0            60 MHz, unused
PLL_FALLBACK   25     5         12       600      CLKOP       10                  9, 0            dac (fallback side),
                                                                                                  60 MHz
                                                  CLKOS       10                  11, 4           dac_90, 20/8 VCO
                                                                                                  periods later
                                                  CLKOS2, 3   10                  9, 0            60 MHz, unused
=============  =====  ========  =======  =======  ==========  ==================  ==============  ====================

The frequencies are in MHz. The phase shifts work out as follows.

* sdram_pin: one VCO period of PLL_SYS is 2.5 ns, so nine eighths are
  2.8125 ns. This centres the forwarded SDRAM clock on the command and data
  windows (Echo generator specification, SDRAM controller, Pins and timing
  budget), and ``SDRAM_READ_PHASE`` of ``clock_reset`` sets it.
* dac_90 from PLL_ADC: 14/8 of a 2.381 ns VCO period is 4.167 ns, a quarter of
  the 16.667 ns DAC period.
* dac_90 from PLL_FALLBACK: 20/8 of a 1.667 ns VCO period is also 4.167 ns.

PLL_ADC divides its 210 MHz reference by 7 and multiplies by 2 in its
feedback. We do not lock it to the 60 MHz frame clock, because the frame clock
may feed nothing but its own IDDR71B. PLL_ADC holds lock for a bit clock well
away from 210 MHz, so its lock alone does not prove the ADC's rate, and the
clock-loss monitor counts the rate itself (Echo generator specification, Lost
clock, Detection).

The behaviour of both bindings, with the lock time (10 us in CI, the data
sheet's 15 ms assumed and run outside CI), is in the specification (Chip
library cells, PLL).

Clock muxes
-----------

The dac and dac_90 muxes are ``chip_clock_mux`` cells in ``clock_reset``, each
a DCSC in mode NEG in the FPGA binding, with ``select`` on both SEL inputs and
``immediate`` on MODESEL. Input 0 is PLL_ADC and input 1 is PLL_FALLBACK. Both
muxes take the same ``select`` and ``immediate``, from registers in the osc
domain driven by the clock-loss monitor.

========================  ==========  ===========  ============================================
Monitor state             select      immediate    dac domain
========================  ==========  ===========  ============================================
board reset, start, loss  fallback    high         held
recovery steps 1 and 2    fallback    high         held
recovery step 3           PLL_ADC     high         held
recovery step 4           PLL_ADC     low          held
running (step 5)          PLL_ADC     low          released
========================  ==========  ===========  ============================================

Both inputs change only while the dac domain is held, so no register on the
DAC clocks sees the pulse that a switch can make, and the DAC pins are zero
throughout. The switch to the fallback uses ``immediate`` because PLL_ADC may
have stopped. The steps, their lengths and the reading of MODESEL that this
relies on are in the specification (Lost clock, Loss and Recovery, and Chip
library cells, Clock mux).

Gates and divider
-----------------

The chip's clock gates and its one clock divider are ``chip_icg`` and
``chip_clock_divider`` cells. In the chip binding they gate or divide the
clock. In the FPGA binding the parent clock runs free and the cell's
``clk_en`` gates every register on the made clock, so the FPGA has no gated
fabric clock and no multicycle path.

=========================  ==========  =============================================
Cell                       Parent      Open while
=========================  ==========  =============================================
lanes[l].gate, l 0 to 7    core        lane l has work in this or the last round and
                                       its object is enabled
combiner_gate              core        a lane sum is due or the combiner is busy
kinematics.divider         core        always (core / 2)
kinematics.gate            core / 2    the engine is asked to start, busy or done
record_gate (adc_trace)    adc         the side records, or an arm arrives
record_gate (dac_trace)    dac         the same, for the DAC side
=========================  ==========  =============================================

The enables in full, and which ports carry the divider's strobe, are in the
units document (Echo generator units, Clocks inside the core, and Trace
capture).

Resets
------

``clock_reset`` makes every reset. In the osc domain it registers one hold a
domain, each the OR of that domain's sources, so no glitch reaches an
asynchronous reset. For the adc, dac and usb domains the hold resets a
``chip_sync`` on the domain's own clock whose input is tied high. Their reset
therefore asserts as soon as the hold register rises, without a clock, and
releases at the second rising edge of the domain clock after the hold falls.
The core and sdram domains run on PLL_SYS, so their clocks run whenever a
DOMAIN_RESET can be written. Their synchronizer is reset only by the board
reset and the loss of PLL_SYS lock (the register file's hold), and takes the
DOMAIN_RESET hold at its input, so such a reset asserts and releases at the
second rising edge of the domain clock after the hold changes. The register
file, which a DOMAIN_RESET leaves alone, then never sees a core register clear
between two of its edges (Reset crossings below).

===================  ======  ===================================================  ==================================
Reset                Clock   Held by                                              Units
===================  ======  ===================================================  ==================================
osc_rst_n            osc     board reset                                          clock_monitor, the osc side of
                                                                                  its crossings
register_rst_n       core    board reset, PLL_SYS unlocked                        register_file, the core side of
                                                                                  the host, trace, settings and
                                                                                  counter crossings, the frame
                                                                                  counter
core_rst_n           core    board reset, PLL_SYS unlocked, DOMAIN_RESET[0]       echo_core, speed_bridge,
                                                                                  frame_sequencer
sdram_rst_n          sdram   board reset, PLL_SYS unlocked, DOMAIN_RESET[1]       sdram_controller, replay_reader
adc_rst_n            adc     board reset, PLL_ADC unlocked, DOMAIN_RESET[2],      adc_capture, adc_trace
                             the monitor's adc hold, the receiver restart
adc_board_rst_n      adc     board reset                                          the timestamp counter and its
                                                                                  crossing, adc_clock_probe
adc_receiver_rst_n   osc     the receiver restart, with adc_edge stopped          CLKDIVF and IDDR71B of the ADC
                                                                                  receiver
dac_rst_n            dac     board reset, PLL_ADC unlocked, DOMAIN_RESET[3],      dac_output, dac_trace
                             the monitor's dac hold
usb_rst_n            usb     board reset                                          host_bridge
===================  ======  ===================================================  ==================================

The board reset is the reset button (reset_button_n, pulled up) through a
``chip_sync`` on the oscillator, and power-up, because every synchronizer
starts in reset. It clears everything, the configuration registers, counters,
timestamp counter and frame numbers included. The forwarded DAC clock's DDR
output has no reset, so dac_clk keeps toggling through every dac reset.

ADC receiver restart
~~~~~~~~~~~~~~~~~~~~

The ADC receiver's CLKDIVF and IDDR71Bs run on adc_edge, which comes straight
from the ADC's bit clock and has no synchronizer to release a reset on. We
therefore never change their reset while adc_edge runs. A small state machine
in ``clock_reset``, on the osc clock, stops adc_edge with the ECLKSYNCB's STOP
(``adc_receiver_stop``), resets and releases the receiver
(``adc_receiver_rst_n``) and then starts adc_edge again. Both outputs are osc
registers. STOP needs no synchronizer, because the ECLKSYNCB takes it only
while its input clock is low, and the reset needs none, because no adc_edge
edge comes while it changes. Every input of the state machine is already in
the osc domain: the board reset, PLL_ADC's lock through ``lock_sync``, and the
monitor's adc hold.

=========================  =====  =====  ==========  =====================================
Step                       STOP   RST    osc cycles  Leaves for the next step
=========================  =====  =====  ==========  =====================================
1. Stop adc_edge           high   low    3           always
2. Reset the receiver      high   high   3           only while PLL_ADC is locked
3. Release the receiver    high   low    3           always, or back to 2 on a lock drop
4. Start adc_edge          low    low    3           always, or back to 1 on a lock drop or
                                                     the end of a monitor hold
Receiving                  low    low    --          back to 1 on a lock drop or the end of
                                                     a monitor hold
=========================  =====  =====  ==========  =====================================

RST here is the receiver's active-high reset, the inverse of
``adc_receiver_rst_n``. The sequence starts at step 1 after the board reset,
whenever PLL_ADC loses lock and whenever the clock-loss monitor ends its adc
hold, which it does once it has judged the ADC clock back and resent the ADC
set-up. The board reset sets STOP at once but not RST, so the receiver is
reset only in step 2 with adc_edge already stopped. While PLL_ADC is
unlocked the receiver stays in step 2, stopped and in reset.

The adc domain reset and the timestamp are held from the start of step 1
until the state machine reaches Receiving. ``adc_rst_n`` is then released at
the second rising edge of the adc clock after the hold register falls, so the
capture's first ALIGNWD request comes at least 3 osc cycles and two adc
cycles after adc_edge has started again. A restart at the end of a monitor
hold delays the adc domain's release by 13 osc cycles (520 ns), the 12 of
the steps and one of the hold register, which is negligible next to the four
rate windows the hold lasts.

adc_edge is stopped for steps 1 to 3, 9 osc cycles (360 ns), in which the
adc clock misses about 22 of its cycles. The monitor keeps watching it
through a restart at the end of its hold, so the gap must pass as normal
running. The activity toggle flips every 16 adc cycles (6.7 osc cycles), and
a flip due during the gap comes at most 9 osc cycles late, so the longest
idle count is about 17 osc cycles, below the activity limit of 25.
The 22 missed cycles are also well inside the rate tolerance of 157 cycles a
window. The clock_reset testbench checks the order on every restart, that the
adc domain is released only after a restart that followed the board reset or
the last monitor hold, and that the receiver is stopped and in reset while
PLL_ADC is unlocked. ``make check-clock-reset-receiver-planted`` shows the
order check failing on a copy that starts adc_edge in the cycle the reset
ends.

Lattice's ECP5 and ECP5-5G High-Speed I/O Interface technical note is where
this order is expected to be stated, but the stored copies of it that could
be searched did not give its reset synchronization text. The order above
(stop, reset, release, start) and the 3-cycle step lengths are therefore
assumed, and must be checked against the note. The OpenLDI/FPD-LINK/LVDS
Receiver Interface IP User Guide (section 2.3.5, BW ALIGN Module) starts word
alignment only once its GDDR_SYNC module reports ready, which is the rule we
keep by holding the adc domain through the restart.

We do not keep the receiver in reset for the whole of a clock loss that only
the monitor sees, such as a stopped bit clock while PLL_ADC's lock output
stays high. The monitor counts the adc clock, which is the receiver's
``clk_out``, so a receiver held in reset would hide the clock's return and
the monitor would never end its hold. The receiver therefore runs through
such a loss and is restarted when the hold ends, before anything in the adc
domain runs.
The forwarded SDRAM clock's DDR output has no reset either. The SDRAM
controller's pin registers take sdram_rst_n through synchronizers of their
own, one beside the command pins on the bottom edge and one beside each byte
lane of DQ and DQM on the top edge, two sdram cycles after it asserts. Four
cycles later the controller lowers its clock enable, which reaches the DDR
output through ``sdram_clock_gate``, so the clock stops low with whole pulses
once the parts have clocked the reset state of the pins. The enable rises
again with sdram_rst_n, and CKE follows seven cycles after the release, when
the clock has run for at least three edges. The specification lists the
order edge by edge (Echo generator specification, SDRAM controller, Power-up
and reset).

Length of each reset
~~~~~~~~~~~~~~~~~~~~

=====================  ==============================================================
Cause                  How long the domain stays in reset
=====================  ==============================================================
Reset button           while the button is held, then until the PLLs have locked
                       again (their RST is the button)
PLL_SYS or PLL_ADC     until lock returns, plus two osc cycles of lock synchronizer,
unlocked               one of the hold register and the release synchronizer
DOMAIN_RESET write     64 osc cycles (2.56 us) of hold, plus the release
                       synchronizer. A second write to the same bit while the
                       domain is held starts the 64 cycles again.
Clock-loss monitor     at least 262,144 osc cycles (10.49 ms), four rate windows
=====================  ==============================================================

A DOMAIN_RESET write reaches the osc domain as a toggle of one bit of
``domain_reset_toggle``, a register of the register file, through a two-stage
synchronizer. The osc domain sees the change, loads a count of 64 at the next
edge and raises the hold at the edge after that, four or five osc cycles
(at most 200 ns) after the write, and the hold falls exactly 64 osc cycles
after it rose.
A reset of the adc or core domain must outlast an END report that its port
has already popped (2,228 ns at most for port 0), which DOMAIN_RESET does by
about 0.33 us and a clock-loss hold by far. The bound and the check that every
test makes of it are in the test plan (Echo generator test plan, Protocol
checks).

Seen from other domains
~~~~~~~~~~~~~~~~~~~~~~~

A unit that must act on another domain's reset sees it through a
``chip_sync`` of its own, clocked and reset by its own domain, with its
RESET_VALUE at "in reset". The reset of a crossing is the joint reset of its
two sides (Echo generator units, Crossings).

===========================  =========  =========================  ==========================================
Synchronizer or net          Clock      Carries                    Used by
===========================  =========  =========================  ==========================================
status_sync                  core       all five domain resets     STATUS[4:0], the sequencer (sdram, adc),
                                                                   the trace sides (adc, dac), the motion
                                                                   table and TRACE_CONTROL refusals
resets_into_adc              adc        sdram and core resets      the capture drops its grant and frame
resets_into_sdram            sdram      the capture FIFO's write   write port flushes of ports 0 and 3, the
                                        reset, the core reset      replay reader
dac_reset_into_sdram         sdram      dac reset                  the replay reader
sdram_reset_into_dac         dac        sdram reset                the DAC side drops its frame
register_reset_into_usb      usb        register file reset,       the host bridge's tag counter
                                        asserted through it
sdram_clock_gate             sdram_pin  the SDRAM controller's     the rising half of the forwarded SDRAM
                                        clock enable               clock
grant_rst_n                  core       sdram reset, as the        the capture grant, replay ask and replay
                                        sequencer sees it          grant crossings
capture_fifo_rst_n           adc        adc reset, or the core     the write side of the capture FIFO
                                        reset as the capture
                                        sees it
===========================  =========  =========================  ==========================================

Sequencing
~~~~~~~~~~

No domain waits for another to leave reset. Each crossing keeps both of its
sides refusing transfers until both are out of reset, and the units that need
a partner wait for it through the synchronizers above. After power-up or the
reset button the order is set by the clocks:

1. The osc domain leaves reset two oscillator edges after the button is
   released. The usb domain follows once CLKOUT runs.
2. PLL_SYS locks, and the core and sdram domains and the register file leave
   reset. The SDRAM controller then runs its 200 us power-up sequence and its
   ports accept nothing until the mode register is loaded (Echo generator
   specification, SDRAM controller, Power-up and reset).
3. PLL_ADC locks once the ADC's bit clock runs, and the ADC receiver is
   restarted. The monitor releases the adc domain after a second restart,
   the capture aligns its words on the frame clock, the muxes move to
   PLL_ADC and the dac domain is released last (Echo generator specification,
   Lost clock, Start-up). With the 10 us lock time of CI this takes about
   31 us from the board reset (the clock_monitor testbench).

The clock_reset testbench (``make check-clock-reset``) checks the clock rates,
that every reset releases at an edge of its own clock, the 64-cycle
DOMAIN_RESET hold of one domain alone, two domains held at once, the loss
holds while PLL_ADC's lock stays high, the ADC receiver restart and the board
reset taking every domain. ``make check-clock-reset-planted`` shows it failing
with a 16-cycle hold. Nothing here has run on a board, and the lock time and
the DCSC's MODESEL behaviour are assumed readings of Lattice's documents (Echo
generator specification, Chip library cells).

Clock-domain crossings
----------------------

Every signal that leaves one clock domain for another is meant to pass one
of four library structures:

* a ``chip_sync`` of two flops, for a level, a toggle of ``pulse_sync``, the
  request and acknowledge of ``cdc_handshake`` and the release of a reset;
* the Gray-coded pointers of ``cdc_fifo``, each through a ``chip_sync`` as wide
  as the pointer;
* the word of ``cdc_handshake``, held in a source register from the request
  until the acknowledge has come back, and taken directly by the destination;
* the dual-clock block RAM of a ``cdc_fifo`` or of a trace ring, written on one
  clock and read on the other.

``make crossings`` finds the crossings in the synthesized netlist that place
and route uses. It traces every register, block RAM and hard-cell input back
through the logic to the registers that feed it and lists each input whose
sources lie on another clock. The library structures are recognized by the
nets and source files that synthesis keeps. The first stage of a synchronizer
must be fed straight from a register, because logic in front of it can show a
glitch to the sampling edge. Where synthesis merged identical synchronizers,
for example the destination reset synchronizers of several crossings between
the same two domains, one row stands for all of them and says how many were
merged. The clocks are those of the table above, with the dac and dac_90
domains taken from the outputs of their clock muxes.

The routed figures come from the detailed timing report of nextpnr
(``--detailed-timing-report``). Its arrival time at an input counts from the
launching clock edge and holds the clock-to-output time, the routing and any
logic, but no clock insertion delay, which has no common reference between
unrelated clocks. Each kind of crossing has its own bound:

=====================  ===========================================================
Kind                   Bound
=====================  ===========================================================
single bit             The delay to the first stage is under one destination
                       period, so the synchronizer adds at most one destination
                       cycle to the latency that the units count.
Gray pointer           The skew between the pointer bits at the first stage is
                       under one period of the faster clock. The pointer moves at
                       most once a source cycle, so every sample is then the old
                       or the new value.
Gray count             The Gray count of ``adc_into_osc`` is held to the same skew
                       bound and each bit to the single-bit bound.
handshake data         The latest data arrival less the earliest arrival of the
                       request is under two destination periods. The destination
                       takes the word no sooner than two edges after the request
                       reaches its first stage, so the word is stable by then.
dual-clock RAM         No routed bound. Each port is timed on its own clock, a
                       word is written at the edge that advances the write
                       pointer, and the reader sees that pointer two of its own
                       edges later. The register file refuses a read of a
                       trace ring while its side is armed, until the side's
                       report has crossed back or the side is in reset.
=====================  ===========================================================

For handshake data the arrival at a capturing register can also hold a path
from the destination's own clock, and the report does not say which launch
an arrival belongs to, so we take the latest one. The figure is then an upper
bound.

Three crossings are accepted outside the library structures, each for a
written reason. The reasons are repeated in the report of ``make crossings``.

=============================  =====================================================
Crossing                       Reason
=============================  =====================================================
reset of the ADC receiver's    The receiver's RST is an osc register of
CLKDIVF and IDDR71B (osc to    ``clock_reset``'s receiver restart, which changes it
adc)                           only while the ECLKSYNCB has stopped the edge clock
                               for three osc cycles, and starts the edge clock three
                               osc cycles after the release. The adc domain is held
                               until the restart ends, so the capture aligns its
                               words after every release.
STOP of the ADC edge clock's   STOP is an osc register of ``clock_reset``'s receiver
ECLKSYNCB (osc to adc)         restart. The ECLKSYNCB takes it only while its input
                               clock is low, so the edge clock stops and starts
                               without a short pulse, and it changes only while the
                               adc domain is held.
select and immediate of the    They come from osc registers of the clock-loss
two DCSC (osc to dac, dac_90)  monitor and change only while the dac domain is
                               held (Clock muxes above), so no register on the
                               DAC clocks sees a switch.
=============================  =====================================================

The SDRAM clock enable (sdram to sdram_pin) is a plain single-bit crossing
through ``sdram_clock_gate``, although both clocks come from PLL_SYS with a
fixed phase. A register path between them has 2.81 ns from an sdram edge to
the next sdram_pin edge, or 10.3 ns to the one after, and which of the two
the first stage takes depends on the routed delay. We bound it only by the
single-bit rule, under one sdram_pin period, because the synchronizer makes
either capture safe and the reset order allows one cycle either way.

Bit 4 of CLOCK_STATUS (adc activity) once reached its synchronizer straight
from the clock monitor's compare of its idle counter, which the report
rejected on the first routed run. The monitor now registers the bit in the
osc domain first.

``make crossings-planted`` synthesizes a small design with one crossing of
each kind, routes it and checks that it passes with its routed delays, then
moves one register straight from one clock to the other and checks that each
of its bits is rejected.

The table below was made by ``make crossings-document`` from seed 1 of
``make pnr-seeds`` in the release run of commit cb1dc4c, which met every
clock's frequency. It lists 136 crossings, and every crossing that has a
bound meets it. The least margin is on a reset synchronizer into the sdram
domain (the capture FIFO's read side), 4.26 ns of its 7.5 ns, and the
largest Gray pointer skew is 0.70 ns (the capture report FIFO's write
pointer into core). The SDRAM clock enable crosses from sdram to sdram_pin through
``sdram_clock_gate``, a chip_sync. The PLL lock synchronizer, the DCSC
selects, the ECLKSYNCB's STOP and the ADC receiver's reset have no routed
figure, because nextpnr does not time a PLL's LOCK output, a DCSC's select,
an ECLKSYNCB's stop or a CLKDIVF's reset.

.. generated by scripts/crossing_report.py: crossings
   make crossings-document, routed run: seed 1 of make pnr-seeds in the release run, netlist of commit cf560b3

====================  =========  ==============================  ============================================================  =====  ==========  =========  ==========  ===========
From                  To         Kind                            Instance                                                      Bits   Delay (ns)  Skew (ns)  Bound (ns)  Margin (ns)
====================  =========  ==============================  ============================================================  =====  ==========  =========  ==========  ===========
adc                   sdram      Gray pointer (cdc_fifo)         capture_crossing, write pointer                               10     1.37        0.32       7.50        7.18
core                  sdram      Gray pointer (cdc_fifo)         capture_report_crossing, read pointer                         3      1.21        0.16       7.50        7.34
core                  sdram      Gray pointer (cdc_fifo)         echo_crossing, write pointer                                  8      1.21        0.50       7.50        7.00
core                  sdram      Gray pointer (cdc_fifo)         echo_report_crossing, read pointer                            3      1.13        0.25       7.50        7.25
core                  sdram      Gray pointer (cdc_fifo)         read_command_crossing, write pointer                          3      1.11        0.22       7.50        7.28
core                  sdram      Gray pointer (cdc_fifo)         read_data_crossing, read pointer                              8      1.15        0.44       7.50        7.06
core                  usb        Gray pointer (cdc_fifo)         command_crossing, read pointer                                5      1.12        0.41       16.67       16.26
core                  usb        Gray pointer (cdc_fifo)         response_crossing, write pointer                              5      1.35        0.49       16.67       16.17
dac                   sdram      Gray pointer (cdc_fifo)         replay_crossing, read pointer                                 10     1.33        0.48       7.50        7.02
sdram                 adc        Gray pointer (cdc_fifo)         capture_crossing, read pointer                                10     1.20        0.48       7.50        7.02
sdram                 core       Gray pointer (cdc_fifo)         capture_report_crossing, write pointer                        3      1.11        0.26       7.50        7.24
sdram                 core       Gray pointer (cdc_fifo)         echo_crossing, read pointer                                   8      1.16        0.31       7.50        7.19
sdram                 core       Gray pointer (cdc_fifo)         echo_report_crossing, write pointer                           3      1.11        0.40       7.50        7.10
sdram                 core       Gray pointer (cdc_fifo)         read_command_crossing, read pointer                           3      0.98        0.29       7.50        7.21
sdram                 core       Gray pointer (cdc_fifo)         read_data_crossing, write pointer                             8      1.12        0.41       7.50        7.09
sdram                 dac        Gray pointer (cdc_fifo)         replay_crossing, write pointer                                10     1.42        0.57       7.50        6.93
usb                   core       Gray pointer (cdc_fifo)         command_crossing, write pointer                               5      0.96        0.24       16.67       16.43
usb                   core       Gray pointer (cdc_fifo)         response_crossing, read pointer                               5      1.12        0.27       16.67       16.39
adc                   core       dual-clock RAM (trace ring)     adc_trace.ring                                                8 EBR                         n/a         n/a
adc                   sdram      dual-clock RAM (cdc_fifo)       capture_crossing                                              2 EBR                         n/a         n/a
core                  sdram      dual-clock RAM (cdc_fifo)       echo_crossing                                                 2 EBR                         n/a         n/a
core                  sdram      dual-clock RAM (cdc_fifo)       read_command_crossing                                         1 EBR                         n/a         n/a
core                  usb        dual-clock RAM (cdc_fifo)       response_crossing                                             2 EBR                         n/a         n/a
dac                   core       dual-clock RAM (trace ring)     dac_trace.ring                                                8 EBR                         n/a         n/a
sdram                 core       dual-clock RAM (cdc_fifo)       capture_report_crossing                                       2 EBR                         n/a         n/a
sdram                 core       dual-clock RAM (cdc_fifo)       echo_report_crossing                                          1 EBR                         n/a         n/a
sdram                 core       dual-clock RAM (cdc_fifo)       read_data_crossing                                            2 EBR                         n/a         n/a
sdram                 dac        dual-clock RAM (cdc_fifo)       replay_crossing                                               2 EBR                         n/a         n/a
usb                   core       dual-clock RAM (cdc_fifo)       command_crossing                                              2 EBR                         n/a         n/a
adc                   core       handshake data (cdc_handshake)  adc_trace.report_crossing                                     18     11.51       10.61      40.00       29.84
adc                   core       handshake data (cdc_handshake)  capture_overrun_crossing                                      8      2.74        1.56       40.00       38.26
adc                   core       handshake data (cdc_handshake)  timestamp_crossing                                            48     1.61        0.90       40.00       39.44
core                  adc        handshake data (cdc_handshake)  adc_trace.command_crossing                                    40     8.13        7.41       33.33       26.31
core                  adc        handshake data (cdc_handshake)  capture.settings_crossing                                     61     2.12        1.40       33.33       32.32
core                  adc        handshake data (cdc_handshake)  capture_grant_crossing                                        1      1.13                   33.33       33.32
core                  dac        handshake data (cdc_handshake)  dac_trace.command_crossing                                    40     7.89        7.04       33.33       26.59
core                  dac        handshake data (cdc_handshake)  replay.settings_crossing                                      41     1.61        0.90       33.33       32.59
core                  sdram      handshake data (cdc_handshake)  replay_grant_crossing                                         40     1.49        0.79       15.00       14.56
dac                   core       handshake data (cdc_handshake)  dac_trace.report_crossing                                     18     11.77       11.00      40.00       29.10
dac                   core       handshake data (cdc_handshake)  replay_frame_crossing                                         16     1.33        0.63       40.00       39.58
dac                   core       handshake data (cdc_handshake)  skipped_chirp_crossing                                        8      2.86        1.68       40.00       37.99
dac                   core       handshake data (cdc_handshake)  stream_underrun_crossing                                      8      2.99        1.91       40.00       37.86
dac                   sdram      handshake data (cdc_handshake)  skip_crossing                                                 36     1.63        0.94       15.00       14.31
osc                   core       handshake data (cdc_handshake)  adc_rate_crossing                                             20     1.92        1.01       40.00       38.95
PLL lock              osc        chip_sync of a PLL lock         clocks.lock_sync                                              2                             n/a         n/a
adc                   core       handshake acknowledge           adc_trace.command_crossing.acknowledge_sync                   1      1.33                   20.00       18.67
adc                   core       handshake request               adc_trace.report_crossing.request_sync                        1      1.42                   20.00       18.58
adc                   core       handshake acknowledge           capture.settings_crossing.acknowledge_sync                    1      1.34                   20.00       18.66
adc                   core       handshake acknowledge           capture_grant_crossing.acknowledge_sync                       1      1.32                   20.00       18.68
adc                   core       handshake request               capture_overrun_crossing.request_sync                         1      1.06                   20.00       18.94
adc                   core       chip_sync                       early_trigger_crossing.destination_reset_sync (+2 merged)     1      1.00                   20.00       19.00
adc                   core       pulse_sync toggle               early_trigger_crossing.toggle_sync                            1      1.42                   20.00       18.58
adc                   core       pulse_sync toggle               extra_trigger_crossing.toggle_sync                            1      1.42                   20.00       18.58
adc                   core       pulse_sync toggle               incomplete_frame_crossing.toggle_sync                         1      1.37                   20.00       18.63
adc                   core       handshake request               timestamp_crossing.request_sync                               1      1.11                   20.00       18.89
adc                   osc        chip_sync                       adc_into_osc                                                  10     1.13        0.30       16.67       16.36
adc, core             sdram      chip_sync                       resets_into_sdram                                             2      1.71        0.53       7.50        5.79
adc, dac, sdram, usb  core       chip_sync                       clocks.status_sync                                            4      3.62        2.49       20.00       16.38
core                  adc        handshake request               adc_trace.command_crossing.request_sync                       1      1.17                   16.67       15.49
core                  adc        handshake acknowledge           adc_trace.report_crossing.acknowledge_sync                    1      1.42                   16.67       15.25
core                  adc        handshake request               capture.settings_crossing.request_sync                        1      1.17                   16.67       15.49
core                  adc        handshake request               capture_grant_crossing.request_sync                           1      1.18                   16.67       15.49
core                  adc        handshake acknowledge           capture_overrun_crossing.acknowledge_sync                     1      1.27                   16.67       15.40
core                  adc        handshake acknowledge           timestamp_crossing.acknowledge_sync                           1      1.05                   16.67       15.61
core                  dac        handshake request               dac_trace.command_crossing.request_sync                       1      1.21                   16.67       15.45
core                  dac        handshake acknowledge           dac_trace.report_crossing.acknowledge_sync                    1      1.16                   16.67       15.50
core                  dac        handshake request               replay.settings_crossing.request_sync                         1      0.94                   16.67       15.73
core                  dac        handshake acknowledge           replay_frame_crossing.acknowledge_sync                        1      1.06                   16.67       15.61
core                  dac        handshake acknowledge           skipped_chirp_crossing.acknowledge_sync                       1      0.94                   16.67       15.73
core                  dac        handshake acknowledge           stream_underrun_crossing.acknowledge_sync                     1      0.92                   16.67       15.75
core                  osc        handshake acknowledge           adc_rate_crossing.acknowledge_sync                            1      0.93                   40.00       39.07
core                  osc        chip_sync                       clocks.request_sync                                           4      1.59        0.45       40.00       38.41
core                  osc        chip_sync                       resend_done_crossing.destination_reset_sync                   1      1.57                   40.00       38.43
core                  osc        pulse_sync toggle               resend_done_crossing.toggle_sync                              1      0.91                   40.00       39.09
core                  sdram      handshake acknowledge           ask_crossing.acknowledge_sync                                 1      1.18                   7.50        6.32
core                  sdram      handshake request               replay_grant_crossing.request_sync                            1      1.11                   7.50        6.39
core                  usb        chip_sync                       register_reset_into_usb                                       1      1.36                   16.67       15.31
core, sdram           adc        chip_sync                       resets_into_adc                                               2      3.52        0.73       16.67       13.15
dac                   core       handshake acknowledge           dac_trace.command_crossing.acknowledge_sync                   1      1.03                   20.00       18.97
dac                   core       handshake request               dac_trace.report_crossing.request_sync                        1      0.94                   20.00       19.06
dac                   core       chip_sync                       frames_replayed_crossing.destination_reset_sync               1      1.26                   20.00       18.74
dac                   core       pulse_sync toggle               frames_replayed_crossing.toggle_sync                          1      0.91                   20.00       19.09
dac                   core       handshake acknowledge           replay.settings_crossing.acknowledge_sync                     1      0.79                   20.00       19.21
dac                   core       handshake request               replay_frame_crossing.request_sync                            1      0.97                   20.00       19.03
dac                   core       handshake request               skipped_chirp_crossing.request_sync                           1      0.92                   20.00       19.08
dac                   core       handshake request               stream_underrun_crossing.request_sync                         1      0.92                   20.00       19.08
dac                   sdram      chip_sync                       dac_reset_into_sdram                                          1      1.38                   7.50        6.12
dac                   sdram      handshake request               skip_crossing.request_sync                                    1      1.00                   7.50        6.50
osc                   adc        chip_sync                       clocks.timestamp_release                                      1      1.89                   16.67       14.78
osc                   core       handshake request               adc_rate_crossing.request_sync                                1      0.94                   20.00       19.06
osc                   core       chip_sync                       alignment_failed_crossing.destination_reset_sync (+2 merged)  1      1.84                   20.00       18.16
osc                   core       pulse_sync toggle               alignment_failed_crossing.toggle_sync                         1      1.13                   20.00       18.87
osc                   core       pulse_sync toggle               clock_lost_crossing.toggle_sync                               1      0.77                   20.00       19.23
osc                   core       chip_sync                       clock_status_crossing                                         6      2.63        1.59       20.00       17.37
osc                   core       chip_sync                       clocks.core_release                                           1      1.06                   20.00       18.94
osc                   core       pulse_sync toggle               resend_request_crossing.toggle_sync                           1      1.12                   20.00       18.88
osc                   sdram      chip_sync                       clocks.sdram_release                                          1      1.52                   7.50        5.98
pin                   adc        chip_sync of an input pin       capture.trigger_synchronizer                                  1      3.07                   16.67       13.60
pin                   dac        chip_sync of an input pin       replay.trigger_synchronizer                                   1      2.99                   16.67       13.67
sdram                 core       handshake request               ask_crossing.request_sync                                     1      0.97                   20.00       19.03
sdram                 core       handshake acknowledge           replay_grant_crossing.acknowledge_sync                        1      1.32                   20.00       18.68
sdram                 dac        chip_sync                       sdram_reset_into_dac                                          1      1.96                   16.67       14.71
sdram                 dac        handshake acknowledge           skip_crossing.acknowledge_sync                                1      1.23                   16.67       15.44
sdram                 sdram_pin  chip_sync                       sdram_clock_gate                                              1      0.92                   7.50        6.58
adc                   core       reset synchronizer              capture_grant_crossing.source_reset_sync                      1      2.50                   20.00       17.50
adc                   core       reset synchronizer              capture_overrun_crossing.destination_reset_sync (+3 merged)   1      2.94                   20.00       17.06
adc                   core       reset synchronizer              timestamp_crossing.destination_reset_sync                     1      2.73                   20.00       17.27
adc                   sdram      reset synchronizer              capture_crossing.read_reset_sync                              1      2.39                   7.50        5.11
core                  adc        reset synchronizer              capture_grant_crossing.destination_reset_sync                 1      3.19                   16.67       13.47
core                  adc        reset synchronizer              early_trigger_crossing.source_reset_sync (+6 merged)          1      2.39                   16.67       14.27
core                  adc        reset synchronizer              timestamp_crossing.source_reset_sync                          1      3.15                   16.67       13.51
core                  dac        reset synchronizer              replay.settings_crossing.destination_reset_sync (+6 merged)   1      1.70                   16.67       14.97
core                  osc        reset synchronizer              resend_request_crossing.source_reset_sync (+3 merged)         1      2.66                   40.00       37.34
core                  sdram      reset synchronizer              ask_crossing.source_reset_sync (+1 merged)                    1      1.74                   7.50        5.76
core                  sdram      reset synchronizer              capture_report_crossing.write_reset_sync (+4 merged)          1      1.90                   7.50        5.60
core                  usb        reset synchronizer              command_crossing.write_reset_sync (+1 merged)                 1      3.30                   16.67       13.37
dac                   core       reset synchronizer              replay.settings_crossing.source_reset_sync (+5 merged)        1      2.09                   20.00       17.91
dac                   sdram      reset synchronizer              replay_crossing.write_reset_sync (+1 merged)                  1      2.49                   7.50        5.01
osc                   adc        reset synchronizer              clocks.adc_board_release                                      1      3.96                   16.67       12.71
osc                   adc        reset synchronizer              clocks.adc_release                                            1      1.60                   16.67       15.07
osc                   adc        reset synchronizer              clocks.timestamp_release                                      1      1.38                   16.67       15.28
osc                   core       reset synchronizer              clocks.core_release                                           1      2.39                   20.00       17.61
osc                   core       reset synchronizer              clocks.register_release                                       1      2.85                   20.00       17.15
osc                   core       reset synchronizer              resend_done_crossing.source_reset_sync (+1 merged)            1      2.62                   20.00       17.38
osc                   dac        reset synchronizer              clocks.dac_release                                            1      1.78                   16.67       14.89
osc                   sdram      reset synchronizer              clocks.sdram_release                                          1      2.65                   7.50        4.85
osc                   usb        reset synchronizer              clocks.usb_release                                            1      1.59                   16.67       15.07
sdram                 adc        reset synchronizer              capture_crossing.write_reset_sync                             1      2.83                   16.67       13.84
sdram                 core       reset synchronizer              ask_crossing.destination_reset_sync (+1 merged)               1      1.99                   20.00       18.01
sdram                 core       reset synchronizer              capture_report_crossing.read_reset_sync (+4 merged)           1      3.37                   20.00       16.63
sdram                 dac        reset synchronizer              replay_crossing.read_reset_sync (+1 merged)                   1      2.49                   16.67       14.18
usb                   core       reset synchronizer              command_crossing.read_reset_sync (+1 merged)                  1      3.78                   20.00       16.22
osc                   adc        reset of CLKDIVF and IDDR71B    ADC receiver reset                                            6      3.44                   n/a         n/a
osc                   adc_edge   ECLKSYNCB stop                  ADC edge clock stop                                           1      2.98                   n/a         n/a
osc                   dac        DCSC select and mode            DAC clock mux select                                          1                             n/a         n/a
osc                   dac_90     DCSC select and mode            DAC clock mux select                                          1                             n/a         n/a
====================  =========  ==============================  ============================================================  =====  ==========  =========  ==========  ===========

.. end of generated crossings table

Reset crossings
---------------

A register that its reset clears asynchronously can change between two edges
of its own clock. A register of the same clock that takes it and is not
cleared by the same reset may then catch it in its setup and hold window, and
a counter or state register may take the change in some bits and not in
others. We call such a path a reset crossing. The DOMAIN_RESET toggles of the
register file are one case across clocks, because ``clock_reset`` clears the
osc side of their synchronizer with the register file (Length of each reset
above).

The design avoids the crossings where a reset can land while the clock runs:

* A DOMAIN_RESET of the core or sdram domain asserts through the domain's
  release synchronizer (Resets above). The register file's counters take
  FRAMES_CAPTURED, FRAMES_PROCESSED and SATURATED_SAMPLES from core registers,
  and the echo core takes the register file's settings, only on core edges.
* The destination side of ``pulse_sync`` takes the source's reset through a
  synchronizer, and the toggle through three stages, so the event pulses into
  the register file and the monitor's set-up done pulse change only on the
  destination's edges, and a toggle cleared by the source's reset is never
  seen as an event.
* The timestamp counter's enable (``adc_timestamp_enable``) follows the osc
  hold through a synchronizer, so the 48 counter flops see it change only on
  an adc edge while the ADC clock runs. The counter therefore stops at the
  second adc edge after the hold register rises and starts again at the
  second after it falls, in the same adc cycle as the domain's release. The
  enable is still cleared asynchronously in steps 2 and 3 of the receiver
  restart, when adc_edge is stopped, so that a clock that stopped before the
  hold reached the adc domain cannot count on a stale enable after the
  restart.
* The host bridge's tag counter takes the register file's reset through
  ``register_reset_into_usb`` as data, clocked and reset by the usb domain.

``make check-reset-crossings`` lists every reset crossing of the synthesized
netlist that place and route uses. For each asynchronously reset register it
traces the reset back through logic and through registers of its own clock,
and through reset synchronizers, to the first registers of another clock, the
pins and PLL locks behind it. These are the register's reset roots. A path
from a register to one of the same clock whose roots do not include all of
the first one's is a reset crossing. Each must match a row of the accepted
list in ``tests/cases/crossings/fpga_top.json``, which gives the reason, and a
row that matches nothing fails too. ``make check-reset-crossings-planted``
shows the check rejecting a counter on another reset than its event.

Three kinds remain, each accepted for the reason below.

=================================  ====================================================
Crossing                           Reason
=================================  ====================================================
timestamp count enable             Cleared asynchronously only in steps 2 and 3 of the
                                   receiver restart, with adc_edge stopped, and released
                                   with the hold still high.
the other side of a cdc_fifo or    Either reset clears both sides of the crossing at
cdc_handshake                      once, because no port may accept a transfer while the
                                   logic behind it is in reset. The other side's reset
                                   then clears the port's valid, ready, data or level
                                   between the edges of the registers that take them,
                                   which are not reset with it. This is not mended and
                                   is listed in the known issues.
registers without a reset          Data, block RAM, multiplier and ALIGNWD inputs. Each
                                   is written under an enable or valid that the same
                                   reset clears, so a word taken as the reset lands is
                                   never used, and the capture aligns its words again
                                   after every adc reset.
=================================  ====================================================

.. generated by scripts/reset_crossings.py: reset crossings (make reset-crossings-document, netlist of commit cf560b3)

=============================================  ===========================  ==============================  =========
Group                                          Clocks                       Modules taking it               Registers
=============================================  ===========================  ==============================  =========
registers without a reset                      adc, core, dac, sdram, usb   block_ram_array and 13 more     28738
the other side of a cdc_fifo or cdc_handshake  adc, core, dac, sdram, usb   adc_capture and 11 more         1708
timestamp count enable                         adc                          adc_capture                     48
=============================================  ===========================  ==============================  =========

.. end of generated reset crossings table

