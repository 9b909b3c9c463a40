Echo generator test plan
========================

The top-level testbench drives the fpga_top pins with models of the devices
on the board and compares what the design writes to the SDRAM and sends to
the DAC with the bit-exact model. The same tests run on the chip build
(rtl/lib behavioural cells, Verilator with ``--x-assign unique`` and
``--x-initial unique``) and on the FPGA build (fpga/lib and the primitive
models in fpga/sim). Frames are short (one to four chirps of 48 to 64
samples), so a test simulates a few milliseconds. The full-frame test,
outside CI, runs the full frame shape.

Testbench
---------

Device models
~~~~~~~~~~~~~

=================  ==========================================================================
Model              What it does and checks
=================  ==========================================================================
ADC                Dual 14-bit, two-lane LVDS output: DCO at 210 MHz with its edges in the
                   middle of each bit, FCO reading 1111000, lane 0 carrying I[13], I[11] to
                   I[1] and lane 1 the even bits, lanes 2 and 3 the same for Q. Frame n
                   carries stimulus sample n. Clock offset in ppm with a sinusoidal walk. For
                   the clock-loss tests the clocks can stop and restart at a frame boundary,
                   hold for a few frames (a glitch), return at another sample rate, or lose
                   power, after which the part wakes in one-lane mode until its set-up
                   arrives (see Clock loss below). It records every set-up word it receives.
                   It starts in two-lane mode, as if the board had set it up.
DAC                Takes I on the rising and Q on the falling edge of dac_clk and records one
                   I/Q pair per DAC cycle with its time. Setup and hold of 1 ns each
                   (assumed), and data must change half-way between dac_clk edges.
SDRAM              Four 256 Mbit x16 parts on one command bus, the -7E figures of the
                   specification's SDRAM timing table. Every command is checked against the
                   state of its bank and tRCD, tRP, tRAS (minimum and maximum), tRC, tRRD,
                   tWR, tRFC and tMRD, the 100 us power-up wait, the initialization order,
                   the mode register (CAS latency 3 only), refresh (at most 8 owed, and every
                   row within 64 ms) and input setup and hold. Any violation stops the run.
                   Read data is valid from tAC after one edge to tOH after the next and is
                   driven inverted in between. A backdoor reads any word. The bus checks
                   (SDRAM bus checks, below) count instead of stopping the run.
USB host           FT232H synchronous 245 FIFO: 60 MHz CLKOUT, flags and read data 7.15 ns
                   after the rising edge, 8 ns setup on RD#, WR#, OE# and data, 1 KB buffers.
                   Tasks write_register, read_register, block_write and block_read check the
                   status byte of every response. The interface rules of the Host protocol
                   fail the test. TXE# and RXF# can be held high for set edges in every
                   period or at random edges (drop_flags, or +USB_DROP). The data bus
                   turnaround and the data enable before WR# are checked in time (Data bus
                   turnaround below).
Trigger source     Triggers placed on the ADC's frame grid at a bit boundary (1.19 ns from
                   every DCO edge) and at least 500 ps from every internal DAC clock edge,
                   with jitter in whole samples and in phase, missing, extra and early
                   triggers and frame gaps. A trigger can also be planned at a time, as the
                   radar's own timing. It then rises in the first ADC frame after that time,
                   or, while the ADC clock is stopped, at the time itself. A pulse is eight
                   ADC frames high unless a test sets its width.
SPI set-up ports   One SPI slave on each set-up port records every CS# frame and checks the
                   Register map's rules for ADC_SPI and DAC_SPI: mode 0 (SCLK low when CS#
                   falls), 80 ns half periods within 2 ns, the first rising SCLK 80 ns after
                   CS# falls, CS# rising 80 ns after the last falling SCLK, MOSI changing
                   only with CS# or a falling SCLK and at least 5 ns from a rising one, and
                   24 bits a word. CS# must stay high 40 ns between words (assumed, no data
                   sheet is named). A broken rule fails the test.
=================  ==========================================================================

Scoreboard
~~~~~~~~~~

The scoreboard follows the SDRAM bus at the pins. When processing starts on
an input buffer it reads the whole frame through the backdoor and compares
it with the model's capture (``rts::capture``) of the triggers and ADC
samples: headers, offsets, samples and padding. The trigger timestamps must
be the ADC frame number plus one constant, plus one where the trigger's
phase lies beyond the adc clock edge, so the capture latency is held to the
sample. The delay between the ADC's sample count and the timestamps is found
once from the first chirp and then held.

When the replay first reads an echo buffer, every sample in it is compared
with the model's echo of the captured chirp (``rts::echo_chirp`` with the
scenario read from tests/cases/<name>.scn), and the grant is checked against
the selection rule: the echo must be complete before the replay's first read
of it, and no newer echo may have been complete when the replay finished
fetching its previous frame.

At the end of a test every DAC cycle is compared with the model's replay
(``rts::replay``). The DAC-side frames are found from the triggers with the
frame-gap rule, each trigger's DAC cycle is computed from the dac_clk edges at
the pins, and each frame is compared with the model playing the replay
sessions fetched before its start, in order, or no echo. The fixed DAC
pipeline is found at the first echo and must hold for the rest of the run.
Register writes are kept with their times, and each frame uses the settings
in force at its start.

Protocol checks
~~~~~~~~~~~~~~~

The frame buffer protocol cannot be seen whole at the pins, so the
scoreboard also follows echo_generator's nets and the sequencer's table
through the hierarchy (``tb_top.dut.chip``), which has the same paths in both
builds. These checks run in every test except the one-holder check, which
runs in the protocol tests and in any other test given ``+HOLDER_CHECK``.

==========================  ================================================================
Check                       Rule
==========================  ================================================================
Reports across resets       A port 0 or port 3 report must not reach the sequencer after it
                            has seen a core reset end (either port) or an adc reset end
                            (port 0) when the port popped its END before that reset began.
                            Every report must match an END that its port wrote.
Capture grant offers        No grant is offered while the sequencer sees the adc reset or
                            in the cycle it sees it end, nor while it sees the sdram reset.
Grant crossing              From the cycle after the sequencer first sees the sdram reset
                            until it sees it end, the grant crossing is held in reset. The
                            capture holds no grant when the sequencer sees that end, and a
                            grant it takes after seeing the reset must have been offered
                            after that end.
Replay answers              Each ask is answered with the newest echo whose report the
                            sequencer took before the ask, or with none while replay is
                            disabled. An ask is never taken while a report waits, and an
                            ask with no earlier event in its cycle is taken at once.
Held echo                   No START token on port 3 names the echo buffer that the replay
                            reader holds, from its grant until its next ask.
One holder                  Every SDRAM burst at the pins comes from the unit that the
                            sequencer's table names as the buffer's holder (capture writes
                            input buffers, the bridge reads them and writes echo buffers,
                            the replay reads echo buffers), except while the core domain is
                            in reset.
Reset length                Every adc or core reset after start-up, from its start until the
                            sequencer sees it end, lasts longer than a port 0 END report can
                            take (2,228 ns, below), and every port 0 and port 3 report
                            arrives within its bound (2,228 ns and 1,148 ns).
Frame numbers               REPLAY_FRAME never falls, rises with every new echo and stays
                            the same when an echo is replayed again.
==========================  ================================================================

The specification derives the END report bounds (SDRAM controller, END report
latency): 1,148 ns for port 3, which goes first while it holds an END, and
2,228 ns for port 0. The testbench asserts both for every report, and every
adc or core reset must outlast the port 0 bound. The SDRAM controller's unit
testbench checks the port 3 bound under saturated traffic on the other ports
(check-sdram, and check-sdram-planted without the priority).
``make check-tb-reset-plant`` builds the chip build with DOMAIN_RESET held
for 16 osc cycles (0.64 us) in a copy of clock_reset and passes only if
reset_core then fails on this check.

Several protocol tests need a DOMAIN_RESET to begin within a window of one
core cycle to a few hundred nanoseconds. In the protocol tests the ADC runs at
its nominal rate, and then the usb, osc, core, sdram and adc clocks all
repeat every 200 ns. A write issued at a given phase of that period
reaches its reset after a fixed delay, which we measure at ten phases, 20 ns
apart, on dac resets before the scenario is loaded. A reset can then be
placed on any osc edge, and the tests take the times to aim at from events
they have already seen (a port 0 END after its trigger, a reader's ask after
its frame start, a capture grant after an adc reset of the same phase).
Every protocol test checks that its window was hit and fails otherwise.

Tests
-----

Every test runs on both builds. A test passes only if every check above
holds, the counters match what the test provoked, and the number of DAC
frames that played an echo reaches the test's minimum.

=====================  ===================================================  ===============
pedestrian, cyclist,   Six frames of 4 x 64 samples with all 128            spec: echo,
wheels                 scatterers active, the scenario and motion tables    kinematics,
                       loaded over USB, the ADC carrying the scenario's     capture, replay
                       chirp waveform. Two or more frames replayed
                       exactly.
trigger_jitter         Chirp intervals jittered by up to 8 samples and the  fixed latency
                       trigger's phase moved across all seven bit slots.
                       Capture and DAC latency must stay constant.
missing_extra          A frame with a missing trigger, one with an extra    R7
                       trigger after C chirps and one with too few chirps.
                       INCOMPLETE_FRAMES and EXTRA_TRIGGERS count, the
                       replayed frames stay exact.
early_trigger          A trigger inside the previous chirp's window.        early rule
                       EARLY_TRIGGERS counts and the frame is not
                       captured.
one_chirp_arbitration  Sixteen one-chirp frames. REPLAY_LATENCY steps by 3  R4
                       cycles from frame to frame, which moves the
                       replay's read burst (it follows the DAC draining
                       the replay FIFO) across the end of the capture, and
                       the frame spacing sweeps the refresh period in 0.48
                       us steps. The capture's last burst must have waited
                       behind another port or a refresh at least once and
                       gone straight at least once, and every word that
                       processing reads must have been written by the
                       current capture.
grant_point            Twelve frames at varied spacing. An echo must        R1
                       complete within 50 us before the grant that takes
                       it and another within 50 us after a grant that
                       passes it over, and the selection rule holds at
                       every grant.
shape_change           SAMPLES_PER_CHIRP, CHIRPS_PER_FRAME, CAPTURE_OFFSET  R9
                       and REPLAY_LATENCY written in the middle of a
                       frame, then frames of the new shape.
reset_core,            The domain held in reset by DOMAIN_RESET in the      R6, domain
reset_sdram,           middle of a frame. STATUS is polled until the        reset rules
reset_adc, reset_dac   domain is out and a register that needs the domain
                       is read at once. Later frames must be exact.
frame_gap_leftover     CHIRPS_PER_FRAME halved while four-chirp echoes are  frame-gap rule
                       being replayed, so each frame leaves chirps behind.
latency_back_to_back   Chirps six samples apart after their windows, with   trigger queue
                       REPLAY_LATENCY 100.
=====================  ===================================================  ===============

The scoreboard itself is checked by ``make check-tb-plant``, which holds DAC
data bit 5 high at the pins and passes only if the trigger_jitter test then
fails on a DAC sample. ``make check-tb-builds`` compares a digest of the DAC
stream of every test between the two builds, which must be identical.

Protocol tests
~~~~~~~~~~~~~~

Each counterexample and decision of the frame buffer model has a test. The
tests carry the specification's names without the ``tb_protocol_`` prefix,
except where the short name was already taken.

===========================  =========================================
Test                         Specification name
===========================  =========================================
report_across_core_reset     tb_protocol_report_across_core_reset
report_across_adc_reset      tb_protocol_report_across_adc_reset
grant_after_adc_reset        tb_protocol_grant_after_adc_reset
grant_in_flight_sdram_reset  tb_protocol_grant_in_flight_sdram_reset
replay_holds_echo            tb_protocol_replay_holds_echo
protocol_grant_point         tb_protocol_grant_point
core_reset_while_asking      tb_protocol_core_reset_while_asking
sdram_reset_clears           tb_protocol_sdram_reset_clears
loss_during_replay           tb_protocol_clock_loss_keeps_echoes
===========================  =========================================

Processing costs about 22 us a chirp and 0.36 us a sample, so these tests
use short frames.

===========================  ================================================================
Test                         Stimulus, window and checks
===========================  ================================================================
report_across_core_reset     One-chirp frames of 100 samples, 100 us apart. A core reset is
                             aimed half-way between port 0 popping a frame's END and
                             reporting it, about 250 ns after the pop, from the timing of
                             the frame before. The next frames must replay exactly.
report_across_adc_reset      The same with an adc reset. The frame whose END port 0 held must
                             be captured, numbered and replayed.
grant_after_adc_reset        An adc reset once the capture holds a grant and waits for a
                             frame start. The next frame must be captured and replayed.
grant_in_flight_sdram_reset  An adc reset frees the open grant, which is offered again a
                             fixed time after the reset for each phase of its start. A first
                             pass learns those times, then an sdram reset is aimed so that
                             the sequencer sees it in the cycle after the new grant enters
                             its crossing. A frame captured after the reset must be replayed.
replay_holds_echo            Processing is disabled while two frames of 2 x 16 samples are
                             captured, FRAME_GAP is 15,000 samples, and the triggers of the
                             next frame pause 13,800 samples after its first chirp.
                             Processing is enabled during the pause. Two echoes must start
                             while the replay holds one buffer without asking, and the pause
                             must exceed three processing times.
protocol_grant_point         One-chirp frames of 32 samples, 4,000 samples apart, which meet
                             the clocks in three phases. REPLAY_LATENCY steers each phase
                             from its previous frame until echo reports have arrived one
                             cycle before, in and one cycle after an ask's cycle.
core_reset_while_asking      Frames of 2 x 32 samples while echoes are replayed. A core reset
                             is aimed between the reader's ask and its grant, from the ask's
                             time after the previous frame's first trigger. The reader must
                             ask again and the replay resume.
sdram_reset_clears           A frame follows the one before by a FRAME_GAP, so it is replayed
                             while the one before is processed, and an sdram reset comes 2 us
                             after its first trigger. From the reset (plus 8 cycles and the
                             DAC pipeline) until an echo of a frame captured after it is
                             complete, the DAC must output zero.
===========================  ================================================================

tb_protocol_clock_loss_keeps_echoes is loss_during_replay, described with the
other clock-loss tests below.

``make check-tb-protocol-plants`` checks the protocol tests themselves. It
builds the chip build once for each fault below, each in a copy of one design
file (tb/protocol_plants.sh), and passes only if the matching test fails.
TB_FAULTS names some of the faults (``make check-tb-protocol-plants
TB_FAULTS=short_reset``).

===========================  ===================  ===============================================
Test                         Fault                What the copy does
===========================  ===================  ===============================================
report_across_core_reset     short_reset          DOMAIN_RESET holds a domain for 4 osc cycles
report_across_adc_reset      grant_in_adc_reset   capture grants are offered whatever the adc
                                                  reset
grant_after_adc_reset        grant_kept_open      the end of an adc reset does not free an open
                                                  capture grant
grant_in_flight_sdram_reset  crossing_not_reset   the grant crossing is not held in reset
replay_holds_echo            held_echo_freed      an echo report frees the previous echo even
                                                  if the replay holds it
protocol_grant_point         ask_before_echo      an ask is taken ahead of an echo report in
                                                  the same cycle
core_reset_while_asking      grant_wait_kept      the replay reader keeps waiting for its grant
                                                  across a core reset
sdram_reset_clears           echo_kept            an sdram reset leaves the newest echo valid
sdram_reset_clears           numbers_fall         frame numbers count down
sdram_reset_clears           capture_keeps_grant  the capture keeps its grant through an sdram
                                                  reset
===========================  ===================  ===============================================

Trace, counter, host, set-up and gating tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These tests check the trace buffers, the error counters, the host bridge
after a usb reset, the set-up ports and the clock gates, each against the
specification and with the DAC stream still compared with the model. A frame
of 4 x 64 samples takes about 200 us to process, so their frames are 10,000
samples apart.

======================  ======================================================================
Test                    Stimulus and checks
======================  ======================================================================
trace_readout           Three arms once echoes play: F 1, C 1, P 0 and F 0, C 3, P 3,000,
                        each read back whole by one block read of 16,384 register words
                        (both buffers), then F 2, C 0, P 4,095, of which the last 64 words of
                        each side are read. Every arm falls in a gap, far enough ahead of its
                        trace trigger that no word predates it. After the arm TRACE_STATUS
                        must show both sides waiting and a buffer read must be answered
                        0x02, and later both sides done. Every ADC-side word must equal the
                        ADC model's sample for its timestamp, word P being the trace
                        trigger's, with the trigger, window and frame start bits from the
                        fired triggers and the frame rules. The DAC-side I and Q must equal
                        the DAC pins over the window at one fixed offset, the trigger and
                        frame start bits must sit at the triggers' dac cycles, and the echo
                        bit must mark exactly the N samples from REPLAY_LATENCY + 12 cycles
                        after each trigger of a frame that played an echo. Bits 35 to 31,
                        and bits 31 to 4 of each upper half, must be zero. Out-of-range
                        TRACE_CHIRP, TRACE_PRETRIGGER and TRACE_FRAME writes are answered
                        0x05, and a disarm clears TRACE_STATUS. After a further frame the
                        last 64 words of each side of the second arm must read as before,
                        because a done side writes nothing until the next arm.
error_counters          Skips: a frame with 12 extra triggers, one with a missing trigger and
                        one at REPLAY_LATENCY 2,000 with 36 extra triggers 16 samples apart,
                        which overflow the trigger queue. SKIPPED_CHIRPS must equal the
                        model's count over the frames before it is read (49), and
                        EXTRA_TRIGGERS and INCOMPLETE_FRAMES must read 48 and 1. Then an sdram
                        reset, and a frame of one 1,400-sample chirp (700 words, more than
                        the capture FIFO holds) 30 us after it ends, while the controller
                        still runs its 200 us power-up. CAPTURE_OVERRUNS must rise by
                        exactly one and FRAMES_CAPTURED not at all, and the frames after it
                        must replay exactly.
stream_underrun         A 1,400-sample chirp is captured and processed, the next frame
                        replays it, and a core reset 1.9 us after its trigger stops the
                        replay reader with about 190 words still to fetch. STREAM_UNDERRUNS
                        must rise by exactly one, the chirp must be cut short, and the frames
                        after the reset must replay exactly.
usb_stale_answer        Two ADC_SPI writes queued in one transfer, so the second waits in the
                        register file for the first word (about 4 us). The design resets the
                        usb domain only with the board reset, which also clears the register
                        file, so the testbench holds the usb domain's reset net
                        (``tb_top.dut.chip.usb_rst_n``) low for eight USB cycles, ending
                        92 ns, 545 ns and 3,375 ns before the held answer enters the
                        response crossing, and the host purges its FIFO buffers. The next
                        read of ID must return 0x4A52 with status 0x00, and no other byte
                        may reach the host within 6 us.
setup_ports             One ADC_SPI write, then a DAC_SPI write of 25 bits (answered 0x05,
                        nothing sent), then three ADC_SPI and three DAC_SPI writes
                        interleaved in one USB transfer. Each port must send exactly its
                        words, in order, with the timing above. The lone write must be
                        answered after its word starts and before it ends, and every queued
                        write after its own word starts.
clock_gating            Objects 0 and 2 enabled and frames 10,000 samples apart. For each
                        gate that the Clocks inside the core section of the units document
                        lists, and the divider, the test counts the parent edges on which
                        the made clock ran (chip build: a ``clk_out`` edge in the parent
                        edge's time step; FPGA build: ``clk_en`` high) and those on which it
                        stayed shut, from the first frame until 20 us after the last frame
                        has been processed, and over those last 20 us alone. Lanes of
                        disabled objects must never run, enabled lanes must run in whole
                        rounds of 16 and stop between frames, every gate must be shut
                        while the core is idle and the divider must keep running at every
                        other core edge, and the kinematics engine must get 122 edges a
                        chirp and 128 more for each enabled object.
======================  ======================================================================

Results of these tests on both builds (three runs at a time on this machine):

======================  ======  ==========  ===========  =========================================
Test                    Result  Simulated   CPU chip,    Figures
                                            FPGA
======================  ======  ==========  ===========  =========================================
trace_readout           pass    3,964 us    47 s, 82 s   readout 1,092 us, 60.0 MB/s; 0 mismatches
error_counters          pass    2,372 us    34 s, 42 s   SKIPPED_CHIRPS 49 (12, 1, 36); one overrun
stream_underrun         pass    1,729 us    25 s, 29 s   one underrun; 1,016 of 1,400 samples
                                                         played; later echoes exact
usb_stale_answer        pass    962 us      14 s, 18 s   answers 92, 545, 3,375 ns after the reset
setup_ports             pass    962 us      16 s, 20 s   CS# high 100 ns between words
clock_gating            pass    1,885 us    23 s, 39 s   lanes 0, 2 shut 51.9 %, others 100 %;
                                                         378 engine edges a chirp
======================  ======  ==========  ===========  =========================================

The DAC stream digests of the six tests agree between the builds
(check-tb-builds).

The full trace readout moves 16,384 register words, 2 x 4,096 trace words of
36 bits, in 1,092 us of simulated time from the block read command to its
status byte, which is 65,536 data bytes at 60.0 MB/s, one byte every USB
cycle (trace_readout on both builds).

The stream_underrun row comes from a later run of both suites
(``make check-tb-chip check-tb-fpga TB_JOBS=3``, 29 of 29 passed on each
build), made after the DAC side's rule for a chirp that runs dry was fixed.
Before that fix the test failed on both builds. The DAC side still owed the
rest of the cut chirp after the core reset, so every later frame with an echo
played wrong samples. The stream_underrun run record gives the cause and the
figures before and after.

``make check-tb-test-plants`` runs each of these tests on the chip build with
a planted input and passes only if the test fails with the error that the
input targets:

==================  ==================  ======================================================
Test                Plusarg             Planted input
==================  ==================  ======================================================
setup_ports         PLANT_SETUP_WORD    one expected DAC word with bit 0 flipped
setup_ports         PLANT_SETUP_TIMING  the DAC port's SPI model expects 70 ns half periods
usb_stale_answer    PLANT_STALE_BYTE    one stray byte put into the host's queue after a reset
error_counters      PLANT_COUNTERS      two overruns expected for one
stream_underrun     PLANT_COUNTERS      two underruns expected for one
trace_readout       PLANT_TRACE         P taken one word later than written
trace_readout       PLANT_ECHO_LATENCY  the echo bit expected one cycle later
clock_gating        PLANT_GATING        object 0 taken as disabled
==================  ==================  ======================================================

Register access rules
~~~~~~~~~~~~~~~~~~~~~

register_rules checks the interface's rules for refused register writes while
the usual frames play (six frames of 4 x 64 samples, the DAC stream compared
with the model as in every test). Once two triggers have fired, the test
writes each of the 21 read-only registers and ten addresses without a
register, each of which must answer 0x04. It then writes 25 values that do
not fit their field or lie outside their range, for example
SAMPLES_PER_CHIRP 0 and 2,401, FRAME_GAP 0, GAIN_SHIFT 64, DOMAIN_RESET 0x10,
TRACE_CHIRP 128 and R0_HIGH of objects 0 and 7 with bit 24 set. Each must
answer 0x05, and the register must read the same before and after.

The stored ADC set-up is filled with eight words for the addresses 0x100 to
0x107, and a word for a ninth address must answer 0x05. A new value for the
stored address 0x103 is still taken. After a write of 1 to ADC_SETUP_CLEAR
the ninth address is taken. The ADC set-up port must send exactly the ten
accepted words in order, and never the refused one, and the DAC set-up port
its one word.

``make check-tb-test-plants`` also runs register_rules twice on a planted
input. With ``+PLANT_REGISTER_RANGE`` the test takes REPLAY_LATENCY 4,095,
which is in range, for a refused write and must fail on the changed
register. With ``+PLANT_SETUP_CLEAR`` it leaves out the write to
ADC_SETUP_CLEAR and must fail on the ninth address refused with 0x05.

Full frame
~~~~~~~~~~

The full_frame test runs the full frame shape outside CI, on both builds side
by side (``make full-frame``). It loads tests/cases/street.scn, in which two
walkers, two cyclists (a wheel object and a rider object each) and two wheels
of a car fill all eight objects, and the ADC carries the testbench's
generated sweep. Chirps of 2,400 samples come every 2,600 samples with
CAPTURE_OFFSET 8, 128 to a frame, and frames are 10,000 samples apart, with
FRAME_GAP 6,000 and REPLAY_LATENCY 100.

The first frame is captured and processed, and the second is captured while
the first is processed. The radar then goes on sending frames, each planned
when the one before has started, until the first echo has been fetched for
replay and two frames more have been planned. The echo therefore plays on
at least two later frames. The capture takes the first of those frames while
the second is processed, so all four SDRAM ports are busy during it. The
test passes only if every scoreboard check holds, at least two DAC frames
play an echo exactly, some radar frame sees all four ports move words and
the replay stream never underruns. ``make full-frame`` also requires the two
builds' DAC streams to be identical.

Probes on echo_generator's nets give the figures below. They read the design
and change nothing in it.

=================  ===========================================================================
Figure             Probe
=================  ===========================================================================
Processing time    core cycles from the sequencer's ``process_start`` to the echo's END
                   report reaching the sequencer
SDRAM use          the controller's column commands (words) and bus cycles by port between
                   the first and the last trigger of every radar frame. A burst owns its
                   cycles from ACTIVE to the end of tRP after its PRECHARGE, a refresh its
                   nine cycles of tRFC.
Replay FIFO        the replay crossing's ``read_level`` in every DAC cycle that emits an echo
                   sample, and ``stream_underrun`` of the DAC side
=================  ===========================================================================

``+FULL_FRAME_CHIRPS=n`` in FULL_FRAME_FLAGS shortens the frames for a quick
rehearsal of the flow. ``make full-frame-planted``, in the check list, runs
a two-chirp rehearsal on the chip build with the replay FIFO's valid held
low for 64 DAC cycles in the first echo chirp, and passes only if the test
then fails on stream underruns. The figures, times and verdicts are in the
full-frame run record.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

``make netlist-smoke``, outside CI, runs the pedestrian test on the
synthesized netlist of fpga_top in place of the RTL. It writes the JSON that
place and route reads (``make synth``) back to Verilog with yosys and builds
the testbench around it under Verilator with ``TB_NETLIST`` defined. The
fabric cells (LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4) run on
the ECP5 models that yosys ships, and the hard blocks that the yosys library
has only as port lists run on the fpga/sim models, as in the FPGA build. The
I/O cells are turned back into IB, OB and BB for the simulation, because the
yosys TRELLIS_IO model compares its T input with z, which Verilator takes for
a tristate at the top level and refuses. The PLL models get the lock time of
the chip_pll binding (10 us), a simulation-only parameter that synthesis
leaves out. The test passes only with the testbench's
PASS line and a nonzero count of DAC samples that match the model.

Of the short tests, only pedestrian, cyclist and wheels enable all eight
objects and so exercise every lane of the netlist. The three simulate the same
time, and pedestrian is taken. A test with object 0 alone, such as
early_trigger, is about four times shorter but leaves seven lanes gated off.
The netlist smoke run record gives the times.

A netlist keeps no design hierarchy, so ``TB_NETLIST`` leaves out every check
that follows ``tb_top.dut.chip``, as ``TB_STUB`` does for the stand-in:

=========================================  ==============================================
Check                                      In the netlist build
=========================================  ==============================================
Capture, echo buffers, grant selection,    run, from the SDRAM and DAC pins and the
every DAC cycle, counters, device model    registers
rules
Frame numbers (REPLAY_FRAME)               not run, read through dac_output
Protocol checks and the one-holder check   not run, read through echo_generator's nets
                                           and the sequencer's table
Reset length and END report bound          not run, read through the domain resets
Full-frame probes                          not run
Protocol, clock-loss, usb_stale_answer     fail on an error that names the missing
and clock_gating tests                     hierarchy, and are not run on the netlist
=========================================  ==============================================

``make netlist-smoke-planted`` inverts the LUT4 in front of the register of
DAC data bit 5 (the I half) in a copy of the JSON, and passes only if the
same test then fails on a DAC sample.

Running
-------

``make check-tb-chip`` and ``make check-tb-fpga`` build the simulator and run
every test, four at a time, printing one PASS or FAIL line per test. TESTS
selects a subset (``make check-tb-chip TESTS="pedestrian reset_dac"``) and
``TB_DUT=stub`` runs the tests against the behavioural stand-in in tb/stub.
``+SDRAM_CLOCK_DELAY_PS`` and ``+SDRAM_DATA_DELAY_PS`` (TB_RUN_FLAGS) add a
board delay to the SDRAM clock and to the read data, both zero by default.

``+TB_VERBOSE`` prints the DAC samples next to the model's for a frame that
matches no echo, and the timing of each capture's last burst, and in a
protocol test every domain reset, END report and echo start.
``+HOLDER_CHECK`` turns the one-holder check on in the other tests.

Simulation runs at about 60 us of simulated time per second on the chip build
and 40 us/s on the FPGA build for the short tests, and at about 80 and 50 us/s
in the full-frame run, on a machine shared with other jobs (the full-frame run
record). The full scenario of the three scenario tests (263,464 bytes) loads
in 4,452 us of simulated time, 59.2 MB/s, because the bridge reads command
bytes at one an edge and answers a whole block write with one status byte.
The other tests enable one object and load its 16 tables only.

Clock loss
----------

The clock-loss tests stop, glitch or change the ADC clock while the radar
keeps triggering in its own time, and check the rules of the specification's
lost clock section at the pins and in the registers. The PLL models lock
10 us after their reference has settled (``PLL_LOCK_TIME_NS``) and keep their
lock output while their reference is stopped. The ADC runs 100 ppm fast,
inside the rate window, so that a free-running PLL_ADC (16,665.0 ps) and the
fallback clock (16,666.67 ps) can be told apart at the DAC pins. Each test
stores three set-up words through ADC_SPI before its traffic: 0x001401,
0x002130 and 0x001400, which leave the list 0x001400, 0x002130 in the order
in which the addresses were first written.

ADC set-up
~~~~~~~~~~

The ADC model takes 24-bit set-up words, ``[23]`` read, ``[22:21]`` byte
count less one, ``[20:8]`` register address and ``[7:0]`` data, and acts on one
register only. The output mode register 0x021 selects two-lane output when
0x30 is written to it (word 0x002130) and one-lane output for any other value.
After a power cycle the part runs in one-lane mode, with lane 0 carrying
I[13:0] and lane 2 Q[13:0], a 420 MHz bit clock and FCO high for seven of the
fourteen bits, so the receiver's clock runs at 120 MHz and its frame word
never reads 1111000. It returns to two-lane mode at the first frame after the
word 0x002130 arrives, and words sent while the power is off are lost.

Checks of every loss
~~~~~~~~~~~~~~~~~~~~

================  ============================================================================
Check             Rule
================  ============================================================================
Detection         The dac domain enters reset within 1.2 us of the last adc edge (the
                  specification's 30 osc cycles).
Zero output       From 1.2 us after the last adc edge until the first trigger of the first
                  frame that starts FRAME_GAP + 4 samples after the dac domain leaves reset,
                  the model expects zero, and every nonzero DAC sample is an error. Before
                  that bound the frame under way must match the model, except that any half
                  of a sample may be zero once the reset has begun.
Fallback clock    From 10 us after the dac reset until 10 us before its release, no dac_clk
                  period exceeds 1.5 periods and the mean period lies within 0.5 ps of
                  16,666.67 ps.
Recovery          The adc domain leaves reset at least four rate windows (10.49 ms) after the
                  clock returned, and the dac domain at least 1,024 adc cycles after the adc
                  domain. The first frame after a full FRAME_GAP plays an echo, sample for
                  sample, and the test writes no register from the loss on.
Set-up resends    Every set-up word after the host's own writes belongs to a whole resend of
                  the stored list, in order. SETUP_RESENDS equals the number of resends seen
                  at the ADC, and one of them comes in the last rate window before the adc
                  domain is released.
Registers         CLOCK_STATUS 50 us into a stop has [0] and [1] set and [4] clear, and
                  100 us after the clock returns [0], [1] and [4] set. After a recovery it
                  reads 111000, CLOCK_LOSSES is 1, ALIGNMENT_FAILURES is 0 and ADC_RATE lies
                  within 3 of the ADC model's rate.
Timestamps        The timestamps of the first capture after the loss must have fallen behind
                  the ADC's frames by the frames that the ADC sent while the adc domain was
                  held, from 1 sample less to 4 samples more, because word alignment may
                  slip a sample and a lock drop holds the domain an osc cycle before it
                  stops the timestamp. REPLAY_FRAME must have risen. The usual frame-number
                  and capture checks run on, so the counter and the frame numbers were not
                  cleared.
================  ============================================================================

Tests
~~~~~

======================  =============================================================  ==========
Test                    Stimulus and what it asserts                                   Covers
======================  =============================================================  ==========
loss_during_replay      The ADC clock stops for 200 us in the middle of chirp 1's      protocol
                        echo. The DAC must have played echo samples in the last 1 us
                        before the stop. It is tb_protocol_clock_loss_keeps_echoes:
                        after the clock returns, the first frame plays the echo that
                        the selection rule gives, captured before the loss.
loss_stale_lock         The ADC clock stops for good, and PLL_ADC's lock output stays  S3
                        high (CLOCK_STATUS[3] 50 us into the stop and at the end).
                        The activity detector alone must put the DAC at zero within
                        1.2 us, and the DAC stays on the fallback clock to the end of
                        the run, 0.35 ms later.
loss_power_on_mode      The ADC loses power for 100 us and wakes in one-lane mode      R8, S2
                        (ADC_RATE reads 314,604, CLOCK_STATUS[5] stays clear). Only a
                        periodic resend, 10 ms after the loss began, restores
                        two-lane mode, and the adc domain leaves reset at least four
                        windows after that. None of the 120 MHz cycles of one-lane
                        mode may reach the timestamps (the Timestamps check).
loss_during_capture     The clock stops 20 samples into chirp 2's capture window       capture
                        while the capture holds a grant. That frame is never           abort
                        captured, and the first frame after the recovery plays an
                        echo of a frame captured before the loss, from the kept echo
                        buffers.
loss_during_processing  After a pause that lets processing drain, frames A and B come  R5
                        1,200 samples apart, and the clock stops once B's END is
                        written while A is being processed. A's echo must complete
                        during the loss, match the model and never be replayed, and
                        B's echo must be replayed after the recovery.
loss_glitch             DCO, FCO and the lanes hold for five frames (83 ns). The       lock drop
                        activity detector and the rate window do not see it, but
                        PLL_ADC measures a period of about 18 reference periods and
                        drops its lock (the PLL cell), which the specification counts
                        as a loss: CLOCK_LOSSES 1, zero output and a full recovery.
loss_wrong_rate         The clock returns after 100 us at 65 MS/s and stays there for  R8
                        five windows. PLL_ADC locks and activity is present, but
                        ADC_RATE reads 170,411, so the DAC stays at zero on the
                        fallback clock, CLOCK_STATUS reads 011011, CLOCK_LOSSES is 1
                        and ALIGNMENT_FAILURES 0.
loss_recovery           The clock stops for 300 us between frames. The replay resumes  R10
                        exactly on the first frame after a full FRAME_GAP without
                        host action, the frame numbering unchanged and the
                        timestamps paused for the whole hold (the Timestamps check).
latency_fixed           A DOMAIN_RESET of the adc, core, sdram and dac domains, one    fixed
                        at a time, a missed chirp (the DAC side restarts the stream    latency
                        at the next chirp), a missed frame, and a loss and relock,
                        each between frames, with echoes played before and after
                        each. Every echo frame's first echo sample must come
                        REPLAY_LATENCY + 13 dac cycles after its trigger, as the
                        scoreboard found at the first echo. FRAME_GAP is 400 so that
                        the missed chirp does not end the frame.
======================  =============================================================  ==========

On commit 4895a12 every test passed on both builds, and check-tb-builds
found the two builds' DAC streams identical in each. The times below are the
simulator's own CPU figures from that run of ``make check-tb-chip`` and
``make check-tb-fpga`` with ``TB_JOBS=3`` on this machine, while other jobs
shared it.

======================  ==============  =========  =========
Test                    Simulated (ms)  Chip (s)   FPGA (s)
======================  ==============  =========  =========
loss_during_replay      13.7            199        238
loss_stale_lock         1.5             33         38
loss_power_on_mode      24.2            421        493
loss_during_capture     13.7            212        217
loss_during_processing  13.7            210        262
loss_glitch             13.7            210        265
loss_wrong_rate         14.6            221        313
loss_recovery           13.7            198        279
latency_fixed           16.0            226        327
======================  ==============  =========  =========

A second run on commit 71448d8, with the machine more heavily shared, passed
as well with the same DAC digests, at 30 to 295 s on the chip build and 38 to
629 s on the FPGA build, so the figures move by half with the load.

The four rate windows of a recovery (10.49 ms at least) set the length of
every test that recovers. loss_power_on_mode also waits for the first
periodic resend, 10 ms after the loss began, and runs the ADC at 420 MHz
meanwhile. The stops are kept to 0.2 to 0.3 ms because a PLL model whose
reference has stopped places each output edge by stepping from its last
alignment, which costs time in proportion to the length of the stop.

Because of that length, the seven tests that run on for four rate windows or
more after a pause, a glitch, a power cycle or a wrong rate run outside CI, in
``make test-long`` on both builds, whose own comparison of the two builds' DAC
streams is check-tb-builds-long. CI keeps loss_stale_lock and latency_fixed on
both builds. loss_stale_lock simulates 1.5 ms and checks that the loss is
detected within the bound, that the DAC outputs zero from then on and that
dac_clk runs on the fallback clock. latency_fixed goes through a loss and
relock.

``make check-tb-loss-plant`` runs loss_stale_lock with DAC data bit 5 held
high at the pins and passes only if the zero-output check then fails.

The usb domain has no reset of its own that the host can reach: only the
board reset holds it, and that reset also clears REPLAY_LATENCY and every
other setting, so latency_fixed cannot cover it.

``make check-tb-datasheet-lock`` runs loss_recovery on a chip build whose
PLLs take the data sheet's 15 ms to lock, and ``make
check-tb-fpga-datasheet-lock`` runs it on an FPGA build with the same lock
time. With that lock time PLL_ADC is not locked at the end of the first rate
window, so the start-up goes through the lost state, and its resends find the
stored list empty, because the test stores its set-up only after start-up.
They must not be counted, so SETUP_RESENDS still equals the resends seen at
the ADC. The merged testbench found them counted (SETUP_RESENDS 5 against
3), and the clock-loss run record gives the cause and the fix. After the fix
both builds passed with SETUP_RESENDS 3 and the same DAC stream, the adc
domain released 27.5 ms after the clock returned, in 55.7 ms of simulated
time. The chip build took 891 s of simulation and 18 min 37 s with its
build, the FPGA build 1,344 s and 25 min 36 s, on a shared machine.

``make check-setup-resend`` covers the register file's side of a resend in
CI, as the specification's lost clock verification describes, and
``make check-setup-resend-planted`` shows it failing on the old count.

Host flags, register file reset, END reports and power cycle
-------------------------------------------------------------

Four tests check the rules of the interface's Host protocol for RXF# and TXE#
and for a register file reset, the specification's END report latency and
its rule that the timestamp pauses for a clock loss. PLL_SYS's
lock output cannot be reached from the pins without the board reset, so
sys_reset_alone forces ``tb_top.dut.chip.clocks.system_lock`` low while the
PLL's clocks run on. The testbench follows the register file's reset
(``register_rst_n``), the bridge's command reads at the FIFO pins, the END
tokens and reports of ports 0 and 3 and the adc clock through the same
hierarchy in both builds.

================  =============================================================================
Test              Stimulus and what it asserts
================  =============================================================================
usb_txe_drops     The scenario is loaded with RXF# high at a random quarter of the edges. Then
                  twelve writes of the trace settings, each followed by its read-back and an ID
                  read, go in one transfer, repeated with RXF# and then TXE# high for one edge
                  in every 7, two edges in every 9 and a random quarter of the edges. Two
                  scatterers' motion tables are read back under each TXE# pattern, and all 16
                  with steady flags. A trace arm is read back whole (16,384 register words)
                  with TXE# dropped at random and checked as in trace_readout, and read twice
                  more with one-edge and two-edge drops, which must return the same words.
                  Every answer must be exact, and no byte may reach the host in the 3 us after
                  each batch of commands.
sys_reset_alone   After three frames, one ID read goes out against each of 26 lock drops of
                  3 us whose register file reset starts from about 500 ns before to 500 ns
                  after the read's last byte reaches the bridge, in 40 ns steps, and against
                  26 more whose reset ends in that range. A read whose reset begins after its
                  last byte and before its answer must be answered 0x06 and four zero bytes
                  within 8 USB cycles of the reset's start. A read that arrives during the
                  reset must wait for its end and then be answered 0x00 with the ID, as must
                  any other. A reset that starts within 6 USB cycles of the last byte or of
                  the answer may go either way, because the bridge sees it through a
                  synchronizer. The first sweep must give a read that waited, one cut short
                  and one answered before the reset, and the second a read that waited and
                  one that came after the reset. After the first drop the registers read their board
                  reset values. A block write of 4,096 table words cut by a 20 us drop must be
                  answered with 0x06 alone once all its data bytes are read, and a block read
                  of 4,096 words cut the same way must return exact words up to the reset,
                  zeros after it and 0x06. TIMESTAMP must have counted on. The host then loads
                  the settings and the scenario again, and the next four frames must replay
                  exactly, with frame numbers starting again.
end_report_bound  Frames of one chirp of 1,600 samples. Twelve frames first sweep port 3's END
                  across the other ports' bursts. Each is processed as soon as it is captured,
                  and the next frame's trigger comes a lead before the END is due, so that port
                  0 captures it and port 1 fetches an echo for it around the pop. The lead
                  grows from 3.5 us by 0.55 us a frame, across about three of the 2.1 us
                  periods at which ports 0 and 1 ask for bursts. Then frames W and A are
                  captured 100 us apart, W's time from its first START to its END on port 3
                  predicts when A's END pops, and frame B's trigger comes 7 us before that. A
                  core reset is aimed 60 ns after the pop, in up to four attempts, each
                  corrected by the one before. With REPLAY_LATENCY 1,300 the replay's fetch
                  then overlaps the end of a capture, and an adc reset is aimed 60 ns after
                  port 0's END pop, from the frame before. One core reset must begin between
                  port 3's pop and its write_done while ports 0 and 1 move words within 3 us of
                  the pop, and one adc reset the same way for port 0 while port 1 moves words.
                  The frame whose END port 0 held must be captured and replayed. Every port 3
                  END must reach write_done within 1,013 ns of its pop and the sequencer within
                  1,148 ns, and every port 0 END within 2,093 ns and 2,228 ns. The checks of
                  reports across resets and of reset length run as in every test.
adc_power_cycle   The power cycle of loss_power_on_mode, with the checks of every loss. The
                  testbench counts the adc clock's rising edges with the adc domain out of
                  reset from a point before the loss, and reads the count at every trigger.
                  The first frame captured after the loss must have timestamps that moved
                  against the ADC's frames by the edges counted up to its first trigger less
                  the frames sent meanwhile, to within one sample, because word alignment may
                  move the trigger's sampling edge by one cycle against its frame. The ADC
                  must be back in two-lane mode before the adc domain is released.
================  =============================================================================

``make check-tb-fault-plants`` (outside CI) builds the chip build once for each
fault below, in a copy of one design file (tb/fault_plants.txt), and passes
only if the matching test fails. ``TB_FAULT_PLANTS`` names some of them.

================  ================  ==========================================================
Test              Fault             What the copy does
================  ================  ==========================================================
usb_txe_drops     txe_rising        the bridge takes TXE# at the rising CLKOUT edge
sys_reset_alone   lost_ignored      the bridge never answers a command cut short by a
                                    register file reset
end_report_bound  end_not_first     port 3 stages 128 words in bursts of 64 and does not go
                                    first while it holds an END, as before the rule
adc_power_cycle   timestamp_runs    the timestamp counts while the monitor holds the adc
                                    domain
================  ================  ==========================================================

On commit 46812cd ``make check-tb-fault-plants`` caught all four. The
copies failed on the FIFO model's rule for WR# two edges after a high TXE#
(txe_rising), a read answered 0x00 although the reset began 13 ns after its
last byte (lost_ignored), a port 3 END 1,035 ns to write_done
(end_not_first) and timestamps 594,612 samples ahead of the ADC's frames
(timestamp_runs).

end_report_bound does not catch the priority taken out alone. With the write
port's ``end_held`` tied low and port 3's 16-word bursts kept, its longest END
took 877 ns to write_done and 980 ns to reach the sequencer under the test's
traffic, inside the bounds, so the test's traffic does not reach the case
that the priority guards against. The planted copy therefore also restores
the earlier staging and burst length, with which the longest END took
1,057 ns. Both runs were made on
commit 46812cd (``tb/protocol_plants.sh`` with a one-line PLANT_LIST for the
priority alone).

The four tests were run with the testbench of commit 46812cd on three
designs: the design files of commit 790826e, from before these rules (a chip
build made with ``make tb-chip`` and CHIP_SOURCES pointing at those files),
and the design of commit 46812cd on both builds (``tb/run_tests.sh`` on the
binaries of ``make tb-chip`` and ``make tb-fpga``, as ``make check-tb-chip``
runs it). usb_txe_drops, sys_reset_alone and adc_power_cycle were run on
commit 822b4e6, whose testbench and design differ from 46812cd only in
end_report_bound's sweep. Each test failed on the earlier design and passed
on both builds of the later one, where the chip and FPGA builds gave
identical DAC digests. The figures are the simulator's CPU times, with two to
four runs at a time on a shared machine.

================  ==========================================  ===========  ===========  =========
Test              Earlier design, chip build                  Chip (s)     FPGA (s)     Simulated
================  ==========================================  ===========  ===========  =========
usb_txe_drops     With TXE# high for one edge in every 7,     116          213          8.5 ms
                  the answers of the first queued commands
                  come shifted by a byte (ID reads
                  0x00000000).
sys_reset_alone   A reset that begins 26 ns after a read's    54           83           3.5 ms
                  last byte is answered 0x00 once it ends,
                  and at 56 ns the answer is lost and the
                  bridge answers nothing more.
end_report_bound  Port 3 ENDs reach write_done up to 1,342    194          288          12.0 ms
                  ns after their pop, and the sequencer up
                  to 1,457 ns, in three of the twelve sweep
                  frames.
adc_power_cycle   The timestamps run 594,612 samples ahead    410          715          24.2 ms
                  of the ADC's frames after the loss, where
                  the counted cycles give -1,347,649.
================  ==========================================  ===========  ===========  =========

On the later design the longest port 3 END took 592 ns to write_done and
700 ns to reach the sequencer, and the longest port 0 END 367 ns and 487 ns
(end_report_bound, chip build). The core reset aimed at port 3's END began
135 ns after the pop and 165 ns before write_done, with ports 0 and 1 moving
95 and 128 words within 3 us of the pop, and the adc reset 72 ns after port
0's pop. After the power cycle the timestamps fell 1,347,682 samples behind
the ADC's frames against 1,347,681 from the counted cycles. In
sys_reset_alone the start sweep gave 13 reads that waited for the reset, 7
cut short and 6 answered before it, and the cut block read returned 1,495
exact words before its zeros.

Receiver start-up order
-----------------------

The FPGA binding of the ADC receiver is an ECLKSYNCB, a CLKDIVF dividing by
3.5 and five IDDR71B. The divided clock and the gearing only agree on where a
word starts if they all leave reset on the same edge clock edge, so we start
the receiver in this order, at power-up and after every return of the ADC
clock:

1. The edge clock is stopped with the ECLKSYNCB's STOP.
2. The CLKDIVF and the IDDR71Bs are reset, and the reset is released.
3. The edge clock is started again.
4. Word alignment (ALIGNWD) begins.

We looked for this rule in the stored copies of the ECP5 and ECP5-5G
High-Speed I/O Interface technical note and did not find the section that
states it, so the order, the quiet window of four half periods and the wait
of four divided clock cycles are assumed. The cycle models in fpga/sim check
the order and report a break with ``$error``. Verilator stops on the first
one, so every testbench that uses the models fails on it, the top-level
testbench on the FPGA build included.

====================  =================  ==========================================================
Check                 Model              Rule
====================  =================  ==========================================================
Release while         CLKDIVF, IDDR71B   RST falls at least four edge clock half periods after the
stopped                                  last edge clock edge. The half period is measured on the
                                         running clock and kept across a stop.
Start after release   CLKDIVF, IDDR71B   The first edge clock edge after RST falls comes at least
                                         four half periods after it.
Stop with a reset     CLKDIVF            When the edge clock resumes after a gap of four half
                                         periods or more in which RST was never high, the divider
                                         is out of step until RST next rises. ALIGNWD high in
                                         that time, or no reset before the run ends, is an error.
Alignment in reset    CLKDIVF, IDDR71B   ALIGNWD is low whenever RST is high.
Alignment wait        CLKDIVF, IDDR71B   ALIGNWD is low at the falling edges of the first four
                                         divided clock cycles after RST falls.
====================  =================  ==========================================================

The ECLKSYNCB model takes STOP only while ECLKI is low, so ECLKO stops after a
whole high phase and resumes with a whole one, with no runt pulse.

``make check-primitives`` runs receiver_start, which starts the three
primitives from a 25 MHz sequence at power-up and again after a 500 ns loss
of the 210 MHz bit clock. After each start the sequence aligns on the frame
lane, and the testbench checks 50 words of the frame pattern and of a
counting data lane. It also checks that ECLKO has no pulse shorter than a
half period and no edge once STOP has been high for a bit clock period, and
that STOP really held edges back. The io test follows the same order at
power-up and when it stops and restarts the edge clock.

``make check-primitives-planted`` replaces the sequence, or the ECLKSYNCB
model, with a copy from tests/cases/lib and passes only if every run fails.

=================================  =============================================================  =====================
Case                               Planted input                                                  Check that fires
=================================  =============================================================  =====================
receiver_start_release_running     reset released with the edge clock running                     Release while stopped
receiver_start_with_release        edge clock started in the step that releases RST               Start after release
receiver_start_align_early         alignment from the first divided clock cycle                   Alignment wait
receiver_start_align_in_reset      an align pulse before the reset is released                    Alignment in reset
receiver_start_no_reset_on_loss    STOP raised and dropped again after the loss, with no reset    Stop with a reset
eclksyncb_ignores_stop             ECLKSYNCB whose ECLKO always follows ECLKI                     Release while stopped
=================================  =============================================================  =====================

On commit 416add0 receiver_start passed with 100 aligned words and five align
pulses, and each planted case failed on the check in its row. The receiver
of that commit held STOP low and took its reset straight from the board
reset, and on the FPGA build pedestrian, loss_stale_lock, loss_glitch and
loss_recovery each reported twelve errors at the board reset (the reset
released 1.584 ns after an edge clock edge in the divider and all five
IDDR71B, and the edge clock going on 0.797 ns later), and loss_glitch and
loss_recovery a thirteenth when the clock resumed after the loss. Those
runs had ``+verilator+error+limit+100000`` added to go past the first
error, with which the testbench printed PASS because it does not count the
models' errors, so that flag must never be used for a verdict.

The receiver now runs the order at power-up and at the end of every clock
loss (the clock and reset plan's ADC receiver restart). During a loss that
only the clock monitor sees, PLL_ADC keeps its lock and the receiver keeps
running, because the monitor counts the receiver's own divided clock to see
the ADC clock return. The source clock then stops and resumes without a
reset, and the divider is out of step until the restart at the end of the
hold, which the Stop with a reset rule allows as long as no alignment
happens in between.
Data bus turnaround
-------------------

The FIFO chip and the FPGA share the eight data pins, and the FIFO model's
interface rules check that they never drive them at the same time. The chip
drives the bus while it sees OE# low, and the FPGA while its data enable
register is set. Each side gets a window in which it may drive, from the
figures below, and any overlap of a chip window with an FPGA window fails
the test. All four figures are assumed, since the chip's timing table was
not at hand (I/O timing budgets, USB FIFO).

====================================  ===================================================
Window edge                           Time
====================================  ===================================================
Chip starts driving                   1.0 ns after the first CLKOUT edge with OE# low
Chip lets go                          7.15 ns after the first CLKOUT edge with OE# high
FPGA starts driving                   1.5 ns after its pins start driving (ecp5_pin_out_min)
FPGA lets go                          5.9 ns after its pins let go (ecp5_pin_out_max plus
                                      0.5 ns)
====================================  ===================================================

The simulated pads have no delay, so the FPGA's pins start and stop driving
at the CLKOUT edge that sets or clears its enable register. The testbench
sees the FPGA's drive on the bus itself, at the top level, where the
simulator resolves the drivers, and the models' own drive is taken out.
While the chip model drives the bus, the FPGA shows only in the bits where
its value differs, because Verilator resolves two drivers by OR. A
contention that starts and ends inside the chip model's own drive can
therefore be missed. The margin at each turnaround is the gap between the
two windows, and the run ends with the number of turnarounds and the
smallest margin in each direction.

A byte that the chip takes (WR# and TXE# low at edge n) left its register at
edge n - 1, and the FPGA must have driven the bus without a break since edge
n - 2 at the latest, so its enable register was set at least one edge before
the edge that launched WR# low. A byte taken while the FPGA drives later, or
not at all, fails the test.

With these figures a bridge that sets its enable register at the edge where
the chip first sees OE# high collides for 5.65 ns (7.15 - 1.5), and one edge
later it keeps 11.02 ns (16.667 + 1.5 - 7.15). From the FPGA back to the
chip, a bridge that lowers OE# one edge after clearing its enable keeps
28.43 ns (two periods plus 1.0 less 5.9).

``make check-host-bus-planted`` runs the host path testbench (check-host) on
two copies of host_bridge from tb/unit/host_bus_plants.txt, each with one
step of the turnaround taken away, and each must fail on its own check:

==============  ==============================================  =================
Copy            Change                                          Must fail with
==============  ==============================================  =================
drive_after_oe  enable register set at the edge where OE#       data bus contention
                rises
late_enable     enable register set at the edge that launches   late data enable
                WR# low, and the bridge's own enable check
                taken out
==============  ==============================================  =================

The bridge before this check set its enable register at the edge where the
chip first sees OE# high, so every turnaround from the chip to the FPGA
overlapped by 5.65 ns (check-host, 271 errors, and usb_txe_drops,
sys_reset_alone, trace_readout and usb_stale_answer on the chip build). Its
drivers now start two edges after OE# rises, and check-host keeps 11.02 ns
from the chip to the FPGA and 28.43 ns back over 271 and 275 turnarounds.
SDRAM bus checks
----------------

Both SDRAM part models, the top-level one and the one of the controller's
unit testbench, check the DQ bus and the forwarded clock as the parts see
them. Each case counts as an error that fails the test, the first of each
kind is printed, and at the end every part prints its counts and its
smallest margins.

The checks work in the time of the FPGA's clk. The forwarded clock runs s =
2.8125 ns behind clk, and the FPGA's pins switch between 3.0 and 5.0 ns
(t_out) after a clk edge (SDRAM controller, Pins and timing budget). tHZ is
5.4 ns, assumed from the -7E grade of the data sheet that the specification's
SDRAM timing table uses.

============================  =================================================================
Check                         Rule
============================  =================================================================
DQ contention                 A part may drive DQ from the edge at which a read word is due
                              (CAS latency 3) until tHZ after the next edge. The FPGA may
                              drive it from t_out minimum after the clk edge that raised its
                              enable until t_out maximum after the edge that dropped it. The
                              two windows must not overlap, and the margin is the gap
                              between them.
Write enable lead             For every WRITE, DQ must have been driven without a break since
                              one whole period (7.5 ns) before the clk edge that launched the
                              word, that is since the part's sampling edge less s less 7.5 ns.
                              The lead may fall 5 ps short, because the PLL models place each
                              edge to the picosecond.
Clock pulses                  Every high and low time of the forwarded clock between two edges
                              lasts at least 3.65 ns (half the period less 0.1 ns). A clock
                              held still is legal.
Clock stop                    A clock that stopped for more than a period must have sampled
                              CKE low at its last edge before the stop and at its first edge
                              after it.
============================  =================================================================

The unit testbench knows the FPGA's drive from the DQ pad cell's enable, and
the board delays of its clock, commands and data are taken out before the
windows are compared. Its forwarded clock leaves a ``chip_ddr_out`` on the
pin clock, reset by the sdram reset as in the chip, so that a reset can cut
a clock pulse. The first of its three resets in mid-traffic comes 4.5 ns
after a clk edge, inside the clock's high phase for any clock_phase from 2.0
to 3.5 ns. ``+short`` runs only power-up, 15,000 cycles of mixed reads and
writes, that reset and 5,000 more cycles.

The top-level pads have no delay, so a change of the FPGA's drive marks the
clk edge that made it. The board net shows the parts whether any driver is
on DQ. While a part drives, the FPGA's drive cannot be seen, so it is taken
up again when the part lets go. A contention that begins under the part's
own read data is therefore still reported, with a smaller margin than it
has. ``+SDRAM_CLOCK_DELAY_PS`` moves the sampling edge and is allowed for in
the lead.

Each check fails on a bad input. tests/cases/sdram_controller_before_fix
holds the controller from before the DQ enable and clock-stop changes, which
raises the enable with the first write word and stops the clock at once in
an sdram reset.

=================================  ============================================================
Target                             Passes if
=================================  ============================================================
``check-sdram-old-controller``     the old controller in the unit testbench's short run fails
                                   on a late enable, a cut clock pulse and a clock stopped
                                   after an edge with CKE high
``check-sdram-early-enable``       a copy of the old controller that raises the enable a cycle
                                   early, with no more read-to-write turnaround, fails on
                                   contention alone
``check-sdram-old-top``            the old controller, given a clock enable that follows its
                                   reset, in the chip build's reset_sdram test fails on a late
                                   enable (outside CI, because it builds the testbench)
=================================  ============================================================

The unit testbench builds the old controller with SDRAM_OLD_CONTROLLER
defined, which takes the forwarded clock from a DDR output that the sdram
reset clears at once, as the top level did then. The figures below are from
the commit that added the checks, on the controller that was then current,
which is the old one (seed 1 of the unit testbench). On the controller with
the enable lead, the six-cycle turnaround and the clock enable, ``make
check-sdram`` passes with no contention (smallest turnaround margin
2.287 ns), no late enable, no short pulse and no stop next to an edge with
CKE high, over four clock starts.

==================================  ===========================================================
Run                                 Result
==================================  ===========================================================
make check-sdram                    fails, 0 testbench errors and 28,404 model errors: 28,384
                                    late enables (lead -7.500 ns), 8 short pulses (1.687 and
                                    1.590 ns high), 12 stops after an edge with CKE high. No
                                    contention, smallest turnaround margin 2.287 ns
make check-sdram-old-controller     passes, 1,432 late enables, 4 short pulses (1.687 ns), 4
                                    stops, turnaround margin 2.287 ns
make check-sdram-early-enable       passes, 376 contentions, margin -5.213 ns, no late enable
make check-sdram-old-top            passes, the same figures as reset_sdram below
reset_sdram, chip build             fails, 74 late enables (lead -7,500 ps) and 1 stop per
                                    part, no short pulse (the reset fell in the low phase), no
                                    contention (smallest margin 260,312 ps)
==================================  ===========================================================

Aborted frames, dry chirps, lock drops and clock edges
------------------------------------------------------

Five tests check rules of the specification that the tests above do not
reach: the token order of an aborted capture frame and the closest chirps
that the capture must take without an overrun (Capture tokens), the
triggers that follow a chirp run dry at a core reset (DAC side and Domain
resets), what a loss of PLL_SYS lock resets (Domain resets), and that the
timestamp counter's enable and the counters' event pulses change only with
their own clock (Timestamps and Lost clock). The testbench follows port 0's
tokens, the domain resets, the register file's reset, the capture's
``timestamp_enable`` and the register file's ``events`` through the same
hierarchy in both builds.

PLL_SYS's lock is dropped as in sys_reset_alone, by forcing
``tb_top.dut.chip.clocks.system_lock`` low for 10 us, about the time the PLL
takes to lock again. A single oscillator period 5 % long also drops the lock,
but in an earlier version of this test that used it, one of five drops came at
an edge where the PLL model re-aligns its outputs. The sdram clock then had
one period of 10 ns instead of 7.5 ns, and all four SDRAM parts flagged it as
a clock stop with CKE high, which is not the rule under test.

``clock_edge_rules`` (tb/models) watches a signal against a clock. A change
in a time step without a rising edge of the clock fails the test while the
clock runs, that is, while it rose within the last two of its periods. The
report names the signal, the bits before and after, the time and the nearest
rising edge. It is off except in clock_edge_changes.

=====================  ===============================================================================
Test                   Stimulus and what it asserts
=====================  ===============================================================================
capture_abort_headers  Capture alone enabled, CHIRPS_PER_FRAME 16, CAPTURE_OFFSET 0, FRAME_GAP 100.
                       Three frames for each SAMPLES_PER_CHIRP of 1, 2 and 3, at bit slots 1, 3 and
                       5, whose 16 triggers are pulses one ADC frame high and one low, so that the
                       capture sees them two cycles apart. The second chirp (a header overrun, for N
                       of 1 and 2) or an early trigger (N of 3) aborts each frame within the first
                       chirp's header tokens. In every frame that port 0 takes, the first DATA token
                       after a chirp's START must be header word 0 with the chirp's number and the
                       second header word 1 with N and the chirp's offset. An aborted frame may stop
                       after any whole token, and its END must count the STARTs written. Each N must
                       give three frames aborted with only the first chirp's START written, and four
                       frames of 4 x 64 samples then replay exactly.
capture_token_limit    CONTROL 3, CHIRPS_PER_FRAME 16, FRAME_GAP 100. One frame for each
                       SAMPLES_PER_CHIRP (N) of 1 to 5 and each CAPTURE_OFFSET with CAPTURE_OFFSET +
                       N at most 3 + ceil(N / 2), 14 frames in all. Their 16 triggers are pulses two
                       ADC frames high, so that the capture sees them exactly 3 + ceil(N / 2) cycles
                       apart and none is early. Every frame that port 0 takes must be complete: END
                       without the abort bit, 16 STARTs, each followed by header word 0, header
                       word 1 with N and the chirp number times the spacing as its offset, and
                       ceil(N / 2) sample words. FRAMES_CAPTURED must rise by one a frame, 14 in
                       all, and neither CAPTURE_OVERRUNS nor EARLY_TRIGGERS may rise. Each message
                       names the frame's N and CAPTURE_OFFSET. The replay takes the last sweep echo
                       again for as long as it is the newest, so six frames of 4 x 64 samples
                       follow, and one of them must replay an echo of that shape.
dry_chirp_skips        A frame of two chirps of 2,400 samples, 2,410 samples apart, FRAME_GAP 3,000
                       and REPLAY_LATENCY 100. Once FRAMES_PROCESSED shows its echo, CONTROL is set
                       to 6 and a frame of the same shape replays the echo. A core reset must begin
                       300 to 1,200 samples into chirp 0's emission. SKIPPED_CHIRPS must be one up
                       3 us after the second trigger's due cycle, and still one up after a frame of
                       40 triggers 50 samples apart, which has no echo. STREAM_UNDERRUNS rises by
                       one. Chirp 0 must play an exact prefix of its echo, and from its first
                       missing sample to the end of the test the DAC must send zero.
sys_lock_domains       After three frames, five lock drops: with no DOMAIN_RESET write before it,
                       after one write of 0x4 (the adc domain back and LED[2] lit before the drop),
                       after one of 0x8, after two of 0x4, and after one each of 0x4 and 0x8. Each
                       drop must reset the register file (FRAME_GAP reads 6,000 again) and neither
                       the adc nor the dac domain, and LED[2] must stay lit.
clock_edge_changes     The timestamp enable is watched against ``capture.clk`` and every bit of
                       ``events`` against ``registers.clk``. With frames captured, processed and
                       replayed, a DOMAIN_RESET of the dac, the core and the adc domain is aimed at
                       an event pulse of its own domain at the register file (FRAMES_REPLAYED,
                       FRAMES_CAPTURED, and EXTRA_TRIGGERS from an extra trigger), each pulse's time
                       after the frame's first trigger learned from the frame before, in up to eight
                       frames until one lands on it. A five-frame gap in DCO then drops PLL_ADC's
                       lock, and the monitor holds the adc domain while the ADC clock runs. The
                       enable must change in that hold, and neither signal away from a rising edge
                       of its running clock.
=====================  ===============================================================================

The first four fail on the design before the mends (commit 08d4658, ``make
test`` with the tb-chip, tb-fpga, full-frame-planted and check-tb checks of
the check list, 6 jobs on a shared machine whose load average went from 3.7
to 13.1). The other 81 checks of that run passed. capture_token_limit fails
on the capture before its last mend: commit bfd0530 with the capture RTL and
the model's capture rule of commit 83b5095 put back, run alone with ``make -k
check-tb-chip-capture_token_limit check-tb-fpga-capture_token_limit``, the
builds included, while the load average fell from 4.0 to 1.9. Each build
gives the same lines and the same DAC digest in both runs. The figures are
wall seconds of each check in those runs.

=====================  ===========================================================  ====  ====  =========
Test                   First failure, both builds                                   Chip  FPGA  Simulated
=====================  ===========================================================  ====  ====  =========
capture_abort_headers  ``port 0 aborted frame (N 1) chirp 0 of buffer 0: a sample   15    22    1.16 ms
                       word 00000000f756f2fc where header word 1 belongs (expected
                       0000000100000000)``, and the same for all nine frames
dry_chirp_skips        ``SKIPPED_CHIRPS reads 0 3 us after the second trigger's     25    37    2.50 ms
                       due cycle, expected 1``, then 9 after the 40-trigger frame
sys_lock_domains       ``DOMAIN_RESET 0x4 once: the adc domain was reset 270 ns     17    21    1.27 ms
                       after PLL_SYS lost lock``, with LED[2] dark at the same
                       time, the dac domain reset after a single 0x8, and both
                       after one of each. No domain is reset with no write or
                       after two.
clock_edge_changes     ``capture.timestamp_enable changed from 1 to 0 at            18    27    1.81 ms
                       1751220000 ps, where capture.clk has no rising edge; the
                       nearest is at 1751217857 ps (2143 ps earlier, period 16667
                       ps)``
capture_token_limit    ``N 1 CAPTURE_OFFSET 3: port 0 took an aborted frame, 2 of   29    43    3.37 ms
                       its 16 chirps written``, the same for N 2 with
                       CAPTURE_OFFSET 2, and no other shape
=====================  ===========================================================  ====  ====  =========

In the run of commit 08d4658, chirp 0 of dry_chirp_skips played 1,532
exact samples after a core reset 530 samples into its emission and sent zero
from then on, and the frames of capture_abort_headers were aborted by 6
capture overruns and 3 early triggers. The three aimed resets of
clock_edge_changes each landed on their pulse at the first aimed frame.

In its run on the old capture, each of the two frames of capture_token_limit
raised CAPTURE_OVERRUNS by one and left FRAMES_CAPTURED and EARLY_TRIGGERS
unchanged, and the other twelve were captured whole. On commit bfd0530 as
committed, the same command passes on both builds (30 s and 52 s, 3.69 ms
simulated, the same DAC digest), and capture_abort_headers still passes
with the token watcher that the two tests share.

Capture token limit
-------------------

The capture keeps up with chirps that come 3 + ceil(N / 2) adc cycles apart or
more, and a frame of five or more closer chirps always overruns (Capture
tokens). Closer chirps that are not early exist only for N of 1 to 5, because
CAPTURE_OFFSET + N must fit in the spacing. With triggers at least two cycles
apart, the closest that the synchronized trigger pin can give, there are 13
such shapes. We check the limit in the model, in the capture's unit
testbench and in the comparison of the two.

===================  ===========================  ====================================================
Test                 Check                        Stimulus and what it asserts
===================  ===========================  ====================================================
capture_token_limit  check-model-tests            The model with an always-ready port, FRAME_GAP 64.
                                                  Every N of 1 to 24, every spacing of 2 to N + 8
                                                  cycles, every CAPTURE_OFFSET with CAPTURE_OFFSET + N
                                                  at most the spacing, and 1 to 16 evenly spaced
                                                  chirps. At or above the limit the frame must be
                                                  whole, with no overrun and no early, incomplete or
                                                  extra trigger. Closer chirps must give either a
                                                  whole frame or a single overrun, and always the
                                                  overrun from five chirps on.
token_limit          check-io, adc_capture        16 chirps exactly at the limit for every N of 1 to 6
                                                  and every CAPTURE_OFFSET that is not early (15
                                                  frames), with N and CAPTURE_OFFSET written between
                                                  frames. No overrun, and every frame must end whole
                                                  with the tokens that the testbench predicts.
token_close          check-io, adc_capture        Frames of five chirps for each of the 13 closer
                                                  shapes, then five chirps of N = 5 six cycles apart.
                                                  Each close frame must pulse ``capture_overrun`` once
                                                  and send END with the abort bit after whole
                                                  headers, and the last frame must be whole.
limit draw           check-capture-model-compare  A quarter of the seeds without a short gap take N of
                                                  1 to 6 and a CAPTURE_OFFSET that is not early, and
                                                  place the chirps max(CAPTURE_OFFSET + N, 3 +
                                                  ceil(N / 2)) cycles apart. These come from a second
                                                  generator, so the other seeds keep their scenarios.
                                                  Every seed must match the model, and the check
                                                  fails if no seed lands on the limit.
===================  ===========================  ====================================================

The capture of commit 83b5095 counted a header as still waiting in the cycle
in which its last token left. Each check's plant list restores that rule:
header_waits_last_token for check-model-tests-planted and check-io-planted,
and capture_header_waits_last_token for check-compare-planted, where only the
RTL changes and the model keeps the new rule.

==========================  =================================================  ===============================
Test                        Old rule (83b5095, or planted)                     Present rule (606565c)
==========================  =================================================  ===============================
capture_token_limit         ``N 1, CAPTURE_OFFSET 3, chirps 4 cycles apart      pass
                            (limit 4): wrong outcome with C = 3 4 5 6 7 8 9
                            10 11 12 13 14 15 16``, and the same for N 2,
                            CAPTURE_OFFSET 2
token_limit                 ``frame 3 (N 1, CAPTURE_OFFSET 3) aborted,          pass, 15 frames whole
                            expected whole``, and the same for frame 6 (N 2,
                            CAPTURE_OFFSET 2)
token_close                 pass, 13 frames aborted and one whole              pass, the same
limit draw, 400 seeds       11 seeds differ, 9 of them at the limit (2 seeds   pass, 70 seeds at the limit
                            differ without the limit draw)
==========================  =================================================  ===============================

The old rule also aborted frames of two to four close chirps that the present
one captures. Of the 52 close frames of fewer than five chirps in the model
test's sweep, the old model captures 18 and the present one 28. The only
four-chirp frame captured is N = 5, CAPTURE_OFFSET 0, with the chirps five
cycles apart.

Not yet covered
---------------

The event half of clock_edge_changes cannot fail in simulation. Every domain
reset is asserted from an osc register, and PLL_SYS places each osc rising
edge on a core rising edge, so an event pulse that a reset clears changes in
the same time step as a rising edge of the register file's clock (49 changes
in clock_edge_changes, none away from an edge). The test shows only that the
resets land on live pulses, where a chip would see a reset removal at the
clock edge.

No top-level test provokes an alignment failure (CLOCK_STATUS[2] and
ALIGNMENT_FAILURES) or a second loss during a recovery. The clock_monitor
testbench covers both at the unit level.

The set-up ports' timing and word order are checked (setup_ports). The words
that configure each converter are checked only for the ADC model's lane mode
(the clock-loss tests), because the specification gives no other set-up
word.
