Echo generator units
====================

The design is split into units that meet at the ports below. Every domain has
an active-low reset, released synchronously, named ``rst_n`` inside the
unit. It asserts asynchronously, or at a clock edge for a DOMAIN_RESET of
the core or sdram domain. Valid and ready follow the usual rule: a
word moves at a rising edge where both are high, and valid never waits for
ready.

Clock domains
-------------

=========  =========  ====================================================
Domain     Clock      Units
=========  =========  ====================================================
osc        25 MHz     clock_reset, clock_monitor
core       50 MHz     echo_core, speed_bridge, frame_sequencer, register_file
core / 2   25 MHz     kinematics engine, from the core clock (Clocks inside the core)
sdram      133.3 MHz  sdram_controller, replay_reader
adc        60 MHz     adc_capture, adc_clock_probe, adc_trace (trace_capture)
dac        60 MHz     dac_output, dac_trace (trace_capture)
usb        60 MHz     host_bridge
=========  =========  ====================================================

Crossings
---------

Every crossing is one of three generic units in rtl/core, apart from the two
trace rings (see Trace capture below). Each is reset as
one unit from either side. A low ``rst_n`` on either side clears both sides of
a ``cdc_fifo`` or ``cdc_handshake`` at once, and each side leaves reset two of
its own clock edges after both resets are high, so neither side accepts a
transfer while the other is in reset. A word accepted before the reset is
lost. The destination side of ``pulse_sync`` takes the source's reset through
a synchronizer instead, because it accepts nothing and its pulse must change
only on its own edges.

``cdc_fifo #(WIDTH, ADDRESS_BITS)``, a first-word-fall-through dual-clock
FIFO of ``2^ADDRESS_BITS`` words with Gray-coded pointers::

    input  write_clk, write_rst_n, write_valid;
    input  [WIDTH-1:0] write_data;
    output write_ready;
    output [ADDRESS_BITS:0] write_free;     // words that can still be written
    input  read_clk, read_rst_n, read_enable;   // read_enable pops the head
    output read_valid;
    output [WIDTH-1:0] read_data;           // the head, valid with read_valid
    output [ADDRESS_BITS:0] read_level;     // words that can be read

``write_free`` and ``read_level`` are zero in reset. ``read_level`` is zero
while ``read_valid`` is low, and when it is n, n words can be popped in n
consecutive cycles. A word written at a write edge raises ``read_valid``
after five to six read edges. Both counts are conservative, because each
side sees the other's pointer through a two-stage synchronizer.

The read side moves every word from the SRAM into a two-word output queue
before it is offered, so ``read_data`` comes from a register, and the SRAM
read enable depends only on the queue and never on ``read_enable``. The
consumer's pop decision therefore never reaches the block RAM, and one pop a
cycle is sustained. ``write_ready`` is a register too, so it may stay low for
one cycle after a read has made room.

``cdc_handshake #(WIDTH)``, a request and acknowledge crossing whose data is
held stable while the request is open::

    input  source_clk, source_rst_n, source_valid;
    input  [WIDTH-1:0] source_data;
    output source_ready;
    input  destination_clk, destination_rst_n, destination_ready;
    output destination_valid;
    output [WIDTH-1:0] destination_data;

``source_ready`` is high when no word is open. A word taken at the source is
offered at the destination two to three destination edges later, and the
source is free again two to three source edges after the destination takes
it. ``destination_data`` is the source's holding register, stable from before
``destination_valid`` rises until after the word is taken.

``pulse_sync`` carries single-cycle event pulses (counter increments) from one
domain to another through a toggle and a ``chip_sync``::

    input  source_clk, source_rst_n, source_pulse;
    input  destination_clk, destination_rst_n;
    output destination_pulse;               // one cycle, three to four edges later

Pulses must be at least three destination cycles apart, or they merge.

Echo core (core domain)
-----------------------

``echo_core`` holds the kinematics engine, the scatterer scheduler, the eight
echo lanes with their delay memory and the combiner::

    input  clk, rst_n;
    input  frame_start;              // latches every setting below
    input  [5:0]  gain_shift;
    input  [23:0] rate_ratio;
    input  [7:0]  object_enable;
    input  [47:0] t0;
    input  [8*56-1:0] r0;            // object o in bits [56*o +: 56]
    input  [8*32-1:0] v;
    input  [8*40-1:0] theta0;
    input  [8*32-1:0] f;
    input  table_write, table_read;  // motion tables, only while idle
    input  [14:0] table_address;     // {scatterer[6:0], entry[7:0]}
    input  [35:0] table_write_data;
    output [35:0] table_read_data;   // one cycle after table_read
    input  chirp_valid;              // one chirp's timestamp and length
    output chirp_ready;
    input  [47:0] chirp_timestamp;
    input  [11:0] chirp_samples;
    input  in_valid;                 // the chirp's input samples in order
    output in_ready;
    input  [27:0] in_sample;         // {Q[13:0], I[13:0]}
    output out_valid;                // the chirp's echo samples in order
    input  out_ready;
    output [27:0] out_sample;
    output out_last;                 // with the chirp's last echo sample
    output saturated;                // one pulse per clamped output sample
    output busy;

The core takes exactly chirp_samples input samples after each accepted chirp
and gives exactly chirp_samples echo samples back. It may accept the next
chirp before the last one's echo has left.

The kinematics engine runs on half the core clock, and the rest of the core
on the core clock (see Clocks inside the core below). A chirp is accepted
while the engine is idle and one of the two halves of the parameter memory is
free, so at most two evaluated chirps wait behind the one in the lanes. With
all eight objects enabled the engine takes 1,144 of its own cycles a chirp,
2,290 core cycles from ``start`` to ``done``. It skips the 16 scatterers of
each disabled object, 256 core cycles each, so with one object it takes
498. The lanes then copy the chirp's parameters into their
rings in 128 cycles, and every echo sample takes one round of 16 cycles. The
round for echo sample n starts once input sample n + 1 has been taken (or the
chirp's last one), and the core takes input up to five samples ahead of the
round, across chirp boundaries too. The input and echo streams must
therefore be served independently. Echo samples wait in an 8-sample queue,
and a round starts only when the queue has room for its sample, so
``out_ready`` may stay low for any time. The engine evaluates each chirp
while the lanes run the one before, so only the first chirp of a frame waits
for it. A full frame of 128 chirps of 2,400 samples thus takes
128 x (2,400 x 16 + 128) + 2,290 cycles, 98.7 ms.

=======================================  ======
Figure                                   Cycles
=======================================  ======
Kinematics, one chirp, E objects         242 + 256 E
Lane loading, one chirp                  128
One echo sample (a round)                16
Round decided to its echo at out_valid   34
=======================================  ======

The kinematics figure is the core cycles from ``start`` to ``done`` that
check-core-kinematics prints for every timestamp, the same on both builds,
measured with 0, 1, 2, 7 and 8 objects enabled (242, 498, 754, 2,034 and
2,290 cycles). It was 1,144 for any number of objects while the engine ran
on the core clock and evaluated every scatterer.

Clocks inside the core
~~~~~~~~~~~~~~~~~~~~~~

``kinematics_unit`` makes the engine's clock with a ``chip_clock_divider``
(RATIO 2) on the core clock, and three kinds of unit have their own
``chip_icg``, each open only while the unit has work. Every register on a
made clock qualifies its update with that clock's ``clk_en``, and keeps its
asynchronous ``rst_n``, so a reset reaches it while its clock is stopped.
The gates are listed below with their paths under ``echo_core``. In the
top-level testbench ``echo_core`` is ``tb_top.dut.chip.core``.

==========================  ==========================  ==============================================
Gate                        ``clk_in``                  ``enable`` high while
==========================  ==========================  ==============================================
``lanes[l].gate``, l 0..7   ``clk``, the core clock     ``lane_active[l] && frame_object_enable[l]``
``combiner_gate``           ``clk``                     ``sum_due[10] || combiner_busy``
``kinematics.gate``         ``kinematics.divided_clk``  ``kinematics.start_request ||
                            (core / 2)                  kinematics.engine_busy ||
                                                        kinematics.engine_done``
==========================  ==========================  ==============================================

Each gate has the ports ``clk_in``, ``enable``, ``clk_out`` and ``clk_en``
at those paths, and the divider ``kinematics.divider`` has ``clk_in``,
``clk_out``, ``clk_en`` and ``strobe``. In the chip build a gated cycle is a
rising edge of ``clk_out``. The FPGA build passes ``clk_in`` through to
``clk_out``, so there a gated cycle is a rising edge of ``clk_in`` with
``clk_en`` high, and for ``kinematics.gate`` also
``kinematics.divider.clk_en`` high. Both ways count the same edges.

Lanes. The scheduler decides ``lane_active`` a round at a time, at the edge
where ``lane_slot`` turns to 0. Lane l is active in a round in which it is
loaded or issued and in the round after, which empties its 11-stage
pipeline. A lane's clock therefore runs in whole rounds of 16 cycles, and
its parameter ring, which turns once a clock, always stops with its slots in
order. The lane's read side of the delay memory (``read_clk[l]``) and its
sine table are on the same gated clock. A lane whose object is disabled
never runs. Its ring keeps old parameters, which the next enabled chirp's
load replaces in all 16 slots before any round reads them. Because
``frame_start`` comes only while the core is idle, the enables never change
while a lane holds a chirp.

Combiner. The lanes' ``sum_valid`` no longer time the combiner, because lane
0 may be gated. A round tracker in ``echo_core`` (``sum_due``) marks the
cycle 11 cycles after the last slot of each round is issued, when every
running lane presents its sum, and the combiner reads the sum of a disabled
lane as zero, exactly what a lane of zero weights would give. In simulation
``echo_core`` flags any cycle in which the lanes' ``sum_valid`` differ from
``sum_due`` masked by the enabled objects. The combiner's gate is open from
the cycle its sum is due until its output pulse has fallen, so it is shut
between lane sums as well as between frames.

Kinematics. The engine's registers move at the divided edges, the core edges
that end a strobe cycle. The port in ``kinematics_unit`` holds ``start`` and
its timestamp until a strobe cycle, and passes ``done`` and ``param_write``
on in the strobe cycle only, so the scheduler sees each for one core cycle.
The motion tables stay on the core clock, because the register file reads
them one core cycle after asking. An engine read is issued at the divided
edge that ends its engine cycle, so the word is held for the engine's next
edge, as on the engine's own clock. The gate stays open one engine cycle
after the last so that ``done`` falls before the clock stops, which makes
122 + 128 E engine edges a chirp with E objects enabled, 1,146 with all
eight (check-core-kinematics prints them). Because
values change at the same core edges in both builds, check-core-kinematics
compares a trace of the unit's and the engine's ports, one line a core
cycle, between the chip and FPGA builds.

With the core idle, for example between frames, every gate is shut. Only the
divider's strobe keeps running.

SDRAM controller (sdram domain)
-------------------------------

Ports 0 and 3 are write ports fed by the read side of a ``cdc_fifo`` of
66-bit tokens. Ports 1 and 2 are read ports. A read command asks for 1 to 64
words inside one 512-word row, and the client gives it only when it has room
for all of them, because read data cannot be held back. The timing of every
port is in the specification (SDRAM controller).

=========================  ===  =====  ==========================================
sdram_controller           Dir  Width  Function
=========================  ===  =====  ==========================================
clk                        in   1      sdram clock
rst_n                      in   1      sdram domain reset
portP_write_valid          in   1      P = 0, 3: ``read_valid`` of the token FIFO
portP_write_token          in   66     ``read_data``, the head token
portP_write_pop            out  1      to ``read_enable``
portP_write_done           out  1      one-cycle pulse, an END token's words are
                                       written
portP_write_done_data      out  64     that END token's data
portP_flush                in   1      P = 0, 3: drop an unfinished frame's
                                       staged words (SDRAM controller)
portP_read_command_valid   in   1      P = 1, 2
portP_read_command_ready   out  1
portP_read_address         in   21     first word address
portP_read_length          in   7      1 to 64
portP_read_data_valid      out  1      one word a cycle, in order
portP_read_data            out  64
sdram_cke, sdram_cs_n,     out  1      pins, from ``chip_pad_output``
sdram_ras_n, sdram_cas_n,
sdram_we_n
sdram_ba                   out  2      pins
sdram_a                    out  13     pins
sdram_dqm                  out  8      pins
sdram_dq                   io   64     pins, from ``chip_pad_bidir``
=========================  ===  =====  ==========================================

Every clock of the unit is ``clk``. The pins go straight to the top-level
ports. The top level adds only the forwarded SDRAM clock, a ``chip_ddr_out``
with ``d_rise`` 1 and ``d_fall`` 0 clocked by a PLL output 2.8125 ns after
``clk`` (``sdram_read_clk`` with SDRAM_READ_PHASE = 9). The controller does
not read the token FIFO's level, because each write port counts the words in
its own staging buffer.

The flush inputs come from a ``chip_sync`` with RESET_VALUE 1 on ``clk``,
reset by the sdram domain reset. Its ``d`` is the inverted write reset of the
port's token FIFO: ``fifo_rst_n`` of the capture for port 0 and ``core_rst_n``
for port 3. The flush therefore rises two cycles after the FIFO has emptied.

Port 0 has the highest priority, then port 1, then port 3, then port 2.
Refresh goes ahead of all of them when due.

Capture (adc domain)
--------------------

``adc_capture`` takes the deserialized words, aligns them on the frame clock,
builds the samples, samples the trigger, detects frames, counts the
timestamp and writes capture tokens into the capture FIFO. It learns its
buffer through a grant crossing from the sequencer, takes its settings
through its own ``cdc_handshake`` from the core domain, and reports events
as one-cycle pulses for ``pulse_sync``. Its clock is the ``clk_out`` of the
ADC's ``chip_lvds_rx7`` (LANES = 4).

=================  ===  =====  ======  =================================================
Port               Dir  Width  Clock   Function
=================  ===  =====  ======  =================================================
clk                in   1      adc     ``clk_out`` of the receiver
rst_n              in   1      adc     adc domain reset
board_rst_n        in   1      adc     board reset, released on ``clk``; clears only the
                                       timestamp
data_word          in   4x7    adc     ``data_word`` of the receiver, lanes 0 and 1 I,
                                       lanes 2 and 3 Q
frame_word         in   7      adc     ``frame_word`` of the receiver
align              out  1      adc     to the receiver's ``align``
aligned            out  1      adc     FCO has read 1111000 for 16 cycles in a row
chirp_trigger      in   1      --      trigger pin, synchronized inside
timestamp_enable   in   1      adc     ``adc_timestamp_enable``, the timestamp counts
                                       only while it is high
timestamp          out  48     adc     timestamp of the current cycle
core_clk           in   1      core    settings crossing
core_rst_n         in   1      core
capture_enable     in   1      core    CONTROL[0]
samples_per_chirp  in   12     core    SAMPLES_PER_CHIRP
chirps_per_frame   in   8      core    CHIRPS_PER_FRAME
capture_offset     in   16     core    CAPTURE_OFFSET
frame_gap          in   24     core    FRAME_GAP
sdram_in_reset     in   1      adc     the sdram domain reset, synchronized to ``clk``
core_in_reset      in   1      adc     the core domain reset, synchronized to ``clk``
grant_valid        in   1      adc     destination side of the grant ``cdc_handshake``
grant_ready        out  1      adc     high while out of reset, holding no buffer and
                                       seeing neither sdram nor core in reset
grant_buffer       in   3      adc     granted input buffer
fifo_rst_n         out  1      adc     ``write_rst_n`` of the capture ``cdc_fifo``
token_valid        out  1      adc     write side of the capture ``cdc_fifo``
token_ready        in   1      adc
token_data         out  66     adc     capture token ``{kind, data}``
early_trigger      out  1      adc     pulse, EARLY_TRIGGERS
incomplete_frame   out  1      adc     pulse, INCOMPLETE_FRAMES
extra_trigger      out  1      adc     pulse, EXTRA_TRIGGERS
capture_overrun    out  1      adc     pulse, a frame aborted because the FIFO was full
trace_sample       out  28     adc     trace word ``{Q, I}``, the assembled sample, two
                                       cycles after the cycle it belongs to
trace_trigger      out  1      adc     the trigger of that cycle (bit 28)
trace_window       out  1      adc     the sample lies in a chirp's window (bit 29)
trace_frame_start  out  1      adc     the trigger starts a frame (bit 30)
=================  ===  =====  ======  =================================================

The capture returns its buffer with the END token, and it takes the next
grant only after that. A reset of the adc domain drops the frame in
progress without an END token, so the sequencer must reclaim the buffer when
the capture crossing is reset.

While ``sdram_in_reset`` or ``core_in_reset`` is high, the capture drops its
buffer and its frame without an END token, discards the tokens it has not
yet written and refuses grants. ``fifo_rst_n`` is low during the adc reset
and from the cycle after ``core_in_reset`` rises until the cycle after it
falls, so a core reset clears the capture FIFO as one unit. It replaces the
adc domain reset on the FIFO's write side.

The top level makes each in-reset input with a ``chip_sync`` with
RESET_VALUE 1, clocked and reset by the unit's own clock and domain reset,
whose ``d`` is the inverted reset of the other domain (``sdram_rst_n`` or
``core_rst_n`` of ``clock_reset``).

Replay (sdram and dac domains)
------------------------------

``replay_reader`` in the sdram domain asks the sequencer for the next buffer,
reads it chirp by chirp through port 1 and writes FRAME, HEADER and DATA
tokens into the replay FIFO (``cdc_fifo #(66, 9)``). ``dac_output`` in the
dac domain matches chirps to triggers, emits the samples through the DDR
outputs and sends skip requests back through a ``cdc_handshake #(36)``. The
reader takes the FIFO's depth as the parameter ``FIFO_ADDRESS_BITS`` (9).

==================  ===  =====  ======  ==================================================
replay_reader       Dir  Width  Clock   Function
==================  ===  =====  ======  ==================================================
clk                 in   1      sdram
rst_n               in   1      sdram   sdram domain reset
ask_valid           out  1      sdram   source side of the ask ``cdc_handshake`` (the data
                                        bit is tied high)
ask_ready           in   1      sdram
grant_valid         in   1      sdram   destination side of the replay grant
                                        ``cdc_handshake``
grant_ready         out  1      sdram
grant_data          in   40     sdram   [39] granted (0: none ready), [38:31] C,
                                        [30:19] N, [18:3] frame number, [2:0] buffer
read_command_valid  out  1      sdram   SDRAM port 1
read_command_ready  in   1      sdram
read_address        out  21     sdram
read_length         out  7      sdram   1 to 64 words, never across a 512-word row
read_data_valid     in   1      sdram
read_data           in   64     sdram
fifo_write_valid    out  1      sdram   write side of the replay ``cdc_fifo``
fifo_write_ready    in   1      sdram
fifo_write_data     out  66     sdram
fifo_write_free     in   10     sdram   ``write_free``
fifo_in_reset       in   1      sdram   the dac domain reset, synchronized to ``clk``
core_in_reset       in   1      sdram   the core domain reset, synchronized to ``clk``
request_valid       in   1      sdram   destination side of the skip ``cdc_handshake``
request_ready       out  1      sdram   high once out of reset
request_data        in   36     sdram   skip request, see the specification
==================  ===  =====  ======  ==================================================

An ask releases the buffer that the reader held before, because the reader
asks only once it has read every chirp that it will ever need from it and
every word it has read, the two header words included, has come back.

A core reset clears the ask and grant crossings and frees every buffer. While
``core_in_reset`` is high, the reader stops its frame as for an end request,
gives up an ask that is waiting for its answer, and holds its next ask until
the reset has ended. Both in-reset inputs are made as for the capture above.

=================  ===  =====  ======  ===========================================
dac_output         Dir  Width  Clock   Function
=================  ===  =====  ======  ===========================================
clk                in   1      dac     DAC clock after the clock mux
clk_90             in   1      dac_90  the same clock a quarter period later
rst_n              in   1      dac     dac domain reset
chirp_trigger      in   1      --      trigger pin, synchronized inside
core_clk           in   1      core    settings crossing
core_rst_n         in   1      core
replay_enable      in   1      core    CONTROL[2]
frame_gap          in   24     core    FRAME_GAP
replay_latency     in   16     core    REPLAY_LATENCY
fifo_read_valid    in   1      dac     read side of the replay ``cdc_fifo``
fifo_read_enable   out  1      dac
fifo_read_data     in   66     dac
fifo_in_reset      in   1      dac     the sdram domain reset, synchronized to ``clk``
request_valid      out  1      dac     source side of the skip ``cdc_handshake``
request_ready      in   1      dac
request_data       out  36     dac
dac_clk            out  1      dac_90  to the dac_clk port (a ``chip_ddr_out``)
dac_data           out  14     dac     to the dac_data port (``chip_ddr_out``)
replay_frame       out  16     dac     REPLAY_FRAME, changes once per frame
frame_replayed     out  1      dac     pulse, FRAMES_REPLAYED
skipped_chirp      out  1      dac     pulse, SKIPPED_CHIRPS, one per skipped trigger
stream_underrun    out  1      dac     pulse, the first sample of a chirp that was due but
                                        had not arrived
trace_sample       out  28     dac     trace word ``{Q, I}``, what ``dac_data``
                                       showed in the cycle before
trace_trigger      out  1      dac     the trigger edge of that cycle (bit 28)
trace_echo         out  1      dac     that cycle's sample is an echo (bit 29)
trace_frame_start  out  1      dac     the trigger starts a frame (bit 30)
=================  ===  =====  ======  ===========================================

An sdram reset clears the replay FIFO from its write side, and the rest of
a chirp being fetched never arrives. While ``fifo_in_reset`` is high the unit
takes no decision, reads nothing from the FIFO and sends no request. It drops
its echo, its waiting chirps and its output queue, so a sample lost with the
FIFO is never owed to a later chirp.

``replay_frame`` changes only at a frame start and is stable for at least a
frame gap afterwards, so it crosses to the core domain on a handshake
started by ``frame_replayed``.

Every pulse of ``skipped_chirp`` counts one trigger. When a trigger finds the
queue full in the same cycle as another trigger gets zero, the second pulse
follows in the next cycle, so the port stays one bit wide. Pulses can
therefore come in consecutive dac cycles, and the top level must count each
of them, for example with a counter in the dac domain whose value crosses to
the core domain, because a pulse crossing merges pulses that come closer than
its own round trip.

Processing (core domain)
------------------------

``frame_sequencer`` owns the five buffers and their descriptors, grants
buffers to the capture, the speed bridge and the replay, and numbers the
frames. ``speed_bridge`` reads an input buffer through port 2, drives
``echo_core`` and writes the echo buffer through port 3.

The sequencer meets the other domains only through crossings that the top
level instantiates. It drives the source side of the capture grant crossing
(``cdc_handshake #(3)`` to the adc domain) and of the replay grant crossing
(``cdc_handshake #(40)`` to the sdram domain), and the destination side of
the two END report crossings (``cdc_handshake #(64)`` from ports 0 and 3)
and of the replay ask crossing (``cdc_handshake #(1)``). The controller's
``write_done`` pulse is held in a register on the sdram side until the
report crossing takes it. That register is cleared while the crossing is in
reset.

===================  ===  =====  =====  =================================================
frame_sequencer      Dir  Width  Clock  Function
===================  ===  =====  =====  =================================================
clk                  in   1      core
rst_n                in   1      core   core domain reset
board_rst_n          in   1      core   ``register_rst_n``, clears only the frame counter
sdram_in_reset       in   1      core   ``domain_in_reset[1]``
adc_in_reset         in   1      core   ``domain_in_reset[2]``
capture_enable       in   1      core   CONTROL[0], and likewise processing_enable and
                                        replay_enable
grant_rst_n          out  1      core   source reset of the capture grant crossing, low
                                        while an sdram reset is seen
grant_valid          out  1      core   source side of the capture grant crossing
grant_ready          in   1      core
grant_buffer         out  3      core   input buffer, 0 or 1
capture_report_*     in   64     core   destination side of the port 0 report crossing
                                        (valid, ready out, data)
process_start        out  1      core   one-cycle pulse with the three fields below
process_input        out  3      core   input buffer of the frame
process_echo         out  3      core   echo buffer, 2 to 4
process_descriptor   out  64     core   the frame's END descriptor with its frame
                                        number and the echo buffer filled in
process_abort        out  1      core   high while an sdram reset is seen
bridge_idle          in   1      core   ``idle`` of the speed bridge
echo_report_*        in   64     core   destination side of the port 3 report crossing
ask_valid            in   1      core   destination side of the replay ask crossing
ask_ready            out  1      core
replay_grant_valid   out  1      core   source side of the replay grant crossing
replay_grant_ready   in   1      core
replay_grant_data    out  40     core   [39] granted (0: none ready), [38:31] C,
                                        [30:19] N, [18:3] frame number, [2:0] buffer
frame_captured       out  1      core   pulse, FRAMES_CAPTURED
frame_processed      out  1      core   pulse, FRAMES_PROCESSED
processing_busy      out  1      core   STATUS[8]
sequencer_idle       out  1      core   no frame in processing, so motion table
                                        accesses are allowed
protocol_error       out  1      core   pulse, a report that matches no open grant was
                                        dropped
===================  ===  =====  =====  =================================================

The speed bridge reads through port 2 by way of a ``cdc_handshake #(28)``
for the commands (``{read_length, read_address}``) and a ``cdc_fifo #(64, 7)``
for the words, whose depth it takes
as ``READ_FIFO_WORDS`` (128). It writes tokens into the port 3
``cdc_fifo #(66, 9)``. The scenario settings go straight from the register
file to ``echo_core``, which latches them at ``core_frame_start``.

===================  ===  =====  =====  =================================================
speed_bridge         Dir  Width  Clock  Function
===================  ===  =====  =====  =================================================
clk                  in   1      core
rst_n                in   1      core   core domain reset
start                in   1      core   ``process_start`` of the sequencer, with
                                        input_buffer, echo_buffer and descriptor
cancel               in   1      core   ``process_abort``: drop the frame and drain the core
idle                 out  1      core   no frame in hand and the core empty
read_command_valid   out  1      core   port 2 read commands, with read_command_ready,
                                        read_address (21 bits) and read_length (7 bits)
read_data_valid      in   1      core   read side of the port 2 data FIFO
read_data_pop        out  1      core   to ``read_enable``
read_data            in   64     core
core_frame_start     out  1      core   ``frame_start`` of ``echo_core``
chirp_*, in_*        out  --     core   ``echo_core``'s chirp and input sample ports
out_*                in   --     core   ``echo_core``'s echo sample ports
token_valid          out  1      core   write side of the port 3 token FIFO
token_ready          in   1      core
token                out  66     core   ``{kind, data}``
===================  ===  =====  =====  =================================================

For each chirp the bridge reads the slot's two header words and its sample
words in runs of up to 64 words that start on a multiple of 64, so a run
never crosses a row. It issues a run only when the words already asked for
and the new run fit in the read FIFO. The echo chirp is written as START,
the two header words copied from the input chirp, and the echo samples, and
the frame ends with END carrying the descriptor with chirps written set to C.

Host (usb and core domains)
---------------------------

``host_bridge`` runs the FIFO chip's synchronous protocol in the usb domain
and passes commands and responses to ``register_file`` in the core domain
through two ``cdc_fifo`` crossings, ``cdc_fifo #(66, 4)`` for commands and
``cdc_fifo #(48, 4)`` for responses. A command word is ``{kind[1:0],
address[23:0], data[31:0]}``, with kind 01 for a write, 10 for a read and 11
for a block read whose word count is ``data[31:16]``, and a response word is
``{status[7:0], data[31:0]}``. Each word rides with its command's 8-bit tag
above it. The bridge splits a block write into one write command a word, and
the register file answers a block read with one response a word from
consecutive addresses. The bridge's pins go through ``chip_pad_input``,
``chip_pad_output`` and ``chip_pad_bidir``, with TXE# taken on the falling
edge (``FALLING_EDGE`` set). Its tag counter is reset by the register file's
reset, brought into the usb domain by a ``chip_sync`` at the top level. A
second ``chip_sync`` inside the bridge turns that reset into a level on the
usb clock, from which the bridge answers a command cut short by it with
status 0x06.

=====================  ===  =====  ======  ================================================
host_bridge            Dir  Width  Clock   Function
=====================  ===  =====  ======  ================================================
clk                    in   1      usb     the FIFO chip's CLKOUT
rst_n                  in   1      usb     usb domain reset
usb_data               io   8      usb     the top-level pins of the same names
usb_rxf_n, usb_txe_n   in   1      usb
usb_rd_n, usb_wr_n     out  1      usb
usb_oe_n, usb_siwu_n   out  1      usb
command_valid          out  1      usb     write side of the command ``cdc_fifo``
command_data           out  58     usb
command_ready          in   1      usb
response_valid         in   1      usb     read side of the response ``cdc_fifo``
response_data          in   40     usb
response_pop           out  1      usb
tag_rst_n              in   1      usb     ``register_rst_n`` released on the usb clock
command_tag            out  8      usb     tag of the command word, above it in the crossing
response_tag           in   8      usb     tag of the response word
=====================  ===  =====  ======  ================================================

``register_file`` runs on the core clock and is reset only by the board
reset and a loss of PLL_SYS lock (``register_rst_n`` of ``clock_reset``), so
a core reset leaves the registers and counters alone. Its settings outputs
carry the registers of the same names in the register map, as stored. The
core, adc and dac units latch them at their own frame starts.

===================  ===  =====  ======  ==================================================
register_file        Dir  Width  Clock   Function
===================  ===  =====  ======  ==================================================
clk                  in   1      core
rst_n                in   1      core    ``register_rst_n``
command_valid        in   1      core    read side of the command ``cdc_fifo``
command_data         in   58     core
command_pop          out  1      core
response_valid       out  1      core    write side of the response ``cdc_fifo``
response_data        out  40     core
response_ready       in   1      core
domain_in_reset      in   5      core    STATUS[4:0]
processing_busy      in   1      core    STATUS[8]
sequencer_idle       in   1      core    the sequencer holds no buffer in processing, so
                                         motion table accesses are allowed
capture_enable       out  1      core    CONTROL[0], and likewise processing_enable and
                                         replay_enable
samples_per_chirp    out  12     core    and the other settings: chirps_per_frame,
                                         capture_offset, frame_gap, replay_latency,
                                         gain_shift, rate_ratio, object_enable, t0, and r0,
                                         v, theta0 and f packed as for ``echo_core``
domain_reset_toggle  out  4      core    one toggle a DOMAIN_RESET request, bit 0 core
events               in   8      core    one-cycle pulses counted into 0x10 to 0x17, bit 0
                                         FRAMES_CAPTURED
replay_frame         in   16     core    REPLAY_FRAME
timestamp            in   48     core    the latest timestamp to reach the core domain
adc_spi_csn          out  1      core    the ADC set-up pin, and likewise adc_spi_sclk,
                                         adc_spi_mosi and the three dac_spi pins
table_write          out  1      core    ``echo_core``'s table port, and likewise
                                         table_read, table_address, table_write_data and
                                         table_read_data
trace_arm            out  1      core    pulse, TRACE_CONTROL written with 1, and likewise
                                         trace_disarm for 0
trace_frame          out  16     core    TRACE_FRAME, and likewise trace_chirp (7) and
                                         trace_pretrigger (12)
trace_status         in   4      core    TRACE_STATUS, ``waiting`` and ``done`` of the two
                                         trace_capture instances
trace_read           out  2      core    buffer read, [0] adc and [1] dac, of word
                                         trace_read_index (12 bits)
trace_adc_data       in   36     core    ``read_data`` of the adc side, taken a cycle after
                                         the read, and likewise trace_dac_data
command_tag          in   8      core    tag of the command word
response_tag         out  8      core    the tag of the command being answered
clock_status         in   6      core    CLOCK_STATUS, from a ``chip_sync``
adc_rate             in   20     core    ADC_RATE, from a ``cdc_handshake #(20)``
clock_lost           in   1      core    one pulse a loss, counted in CLOCK_LOSSES
alignment_failed     in   1      core    one pulse a failure, counted in
                                         ALIGNMENT_FAILURES
adc_setup_resend     in   1      core    resend the stored ADC set-up
adc_setup_resent     out  1      core    one pulse when a resend has gone, counted in
                                         SETUP_RESENDS
===================  ===  =====  ======  ==================================================

Two 8-bit core inputs at the end of the list, ``capture_overruns_added`` and
``stream_underruns_added``, are added to CAPTURE_OVERRUNS and
STREAM_UNDERRUNS every cycle. They carry the counts that the adc and dac
domains send over their own ``cdc_handshake #(8)``, as for SKIPPED_CHIRPS.

The register file keeps the ADC set-up list (interface, Register map) and
sends it through the ADC set-up port when ``adc_setup_resend`` pulses.
A request during a resend makes it go once more afterwards, and a host
ADC_SPI write waits until the resend has gone.

Trace capture (adc, dac and core domains)
-----------------------------------------

``trace_capture`` holds one side of the trace. The top level has two,
``adc_trace`` on the adc clock fed by ``adc_capture`` and ``dac_trace`` on the
dac clock fed by ``dac_output``, and both take the same arm, disarm and
settings from the register file. Each instance holds the side's ring, a
``chip_sram_2p_dual_clock`` of 4,096 x 36, and its own crossings:

=================  ==============================  =====================================
Crossing           Unit and direction              Word
=================  ==============================  =====================================
command_crossing   ``cdc_handshake #(40)``, core   ``{arm, number[3:0], F[15:0],
                   to side                         C[6:0], P[11:0]}``
report_crossing    ``cdc_handshake #(18)``, side   ``{kind[1:0], number[3:0],
                   to core                         oldest[11:0]}``, kind 0 idle, 1
                                                   stopped, 2 done
ring               ``chip_sram_2p_dual_clock``,    one trace word an address, read
                   written on the side's record    only while ``waiting`` is low
                   clock, read on ``core_clk``
=================  ==============================  =====================================

The ring needs no synchronizer because the side writes only between an arm
and its report, and the core side refuses reads over that whole span (see the
specification's Trace capture). The side writes on the ``clk_out`` of a
``chip_icg`` whose enable is high while it records and in the cycle in which
an arm arrives. Every register on that clock is qualified by ``clk_en``, and
the ring's write enable is ``clk_en`` and recording.

=================  ===  =====  =====  ====================================================
trace_capture      Dir  Width  Clock  Function
=================  ===  =====  =====  ====================================================
clk                in   1      side   the adc or dac clock
rst_n              in   1      side   that domain's reset
sample             in   28     side   ``{Q, I}`` of the trace word
trigger            in   1      side   bit 28
active             in   1      side   bit 29, window (adc) or echo sample (dac)
frame_start        in   1      side   bit 30
core_clk           in   1      core
core_rst_n         in   1      core   ``register_rst_n``
side_in_reset      in   1      core   ``domain_in_reset[2]`` (adc) or ``[3]`` (dac)
arm                in   1      core   pulse, TRACE_CONTROL written with 1
disarm             in   1      core   pulse, TRACE_CONTROL written with 0
frames_to_pass     in   16     core   TRACE_FRAME, taken with ``arm``
trigger_index      in   7      core   TRACE_CHIRP, taken with ``arm``
pretrigger         in   12     core   TRACE_PRETRIGGER, taken with ``arm``
waiting            out  1      core   TRACE_STATUS bit, reads are refused while high
done               out  1      core   TRACE_STATUS bit
read_enable        in   1      core   read word ``read_index``, only while ``waiting``
                                      is low
read_index         in   12     core   word i, oldest first
read_data          out  36     core   one cycle after the read, held until the next
=================  ===  =====  =====  ====================================================

The four word inputs must come from registers of the side's domain and belong
to one cycle of it. ``adc_capture`` and ``dac_output`` give them for that
purpose (see their ports above).

Clocks and resets (osc domain)
------------------------------

``clock_reset`` holds the three PLLs, the two DAC clock muxes, the board
reset synchronizer and one reset synchronizer a domain. The clock-loss
monitor drives its four loss inputs, and ``clock_reset`` registers them once
more before they reach the reset synchronizers and the muxes. Until the board
reset ends the muxes select PLL_FALLBACK with ``immediate`` high.

====================  ===  =====  ======  ==================================================
clock_reset           Dir  Width  Clock   Function
====================  ===  =====  ======  ==================================================
osc_clk               in   1      osc     board oscillator
reset_button_n        in   1      --      board reset button
adc_reference         in   1      --      ADC bit clock (DCO), the reference of PLL_ADC
adc_clk               in   1      adc     ``clk_out`` of the ADC receiver
usb_clk               in   1      usb     the FIFO chip's CLKOUT
domain_reset_toggle   in   4      core    from ``register_file``
loss_hold_adc         in   1      osc     holds the adc domain in reset, and its end
                                          restarts the ADC receiver
loss_hold_dac         in   1      osc     holds the dac domain in reset
select_fallback       in   1      osc     runs the DAC clocks from PLL_FALLBACK
fallback_immediate    in   1      osc     the muxes' ``immediate``: switch at once
core_clk              out  1      core    50 MHz
sdram_clk             out  1      sdram   133.3 MHz
sdram_read_clk        out  1      --      133.3 MHz, SDRAM_READ_PHASE eighths of a VCO
                                          period (0.3125 ns each) later
dac_clk               out  1      dac     60 MHz after the mux
dac_clk_90            out  1      dac_90  the same, a quarter period later
osc_rst_n             out  1      osc     board reset
adc_receiver_rst_n    out  1      osc     reset of the ADC receiver's CLKDIVF and IDDR71Bs,
                                          changed only while its edge clock is stopped
adc_receiver_stop     out  1      osc     stops the ADC receiver's edge clock (ECLKSYNCB STOP)
adc_board_rst_n       out  1      adc     board reset alone, released on ``adc_clk``
adc_timestamp_enable  out  1      adc     low while the monitor holds the adc domain or the
                                          receiver restarts, and high again in the adc
                                          cycle of the domain's release
register_rst_n        out  1      core    board reset and PLL_SYS lock
core_rst_n            out  1      core    and likewise sdram_rst_n, adc_rst_n, dac_rst_n and
                                          usb_rst_n, each on its own clock
domain_in_reset       out  5      core    STATUS[4:0]
adc_pll_lock          out  1      osc     PLL_ADC lock, synchronized
fallback_pll_lock     out  1      --      PLL_FALLBACK lock, not synchronized
====================  ===  =====  ======  ==================================================

Clock-loss monitor (osc and adc domains)
----------------------------------------

``clock_monitor`` runs in the osc domain on the board reset and follows the
specification's Lost clock section. Its adc-domain inputs come from
``adc_clock_probe`` through one ``chip_sync #(10)`` in echo_generator, and
``adc_locked`` is the synchronized PLL_ADC lock of ``clock_reset``. Every
output is a register.

==================  ===  =====  ======  ==================================================
clock_monitor       Dir  Width  Clock   Function
==================  ===  =====  ======  ==================================================
clk                 in   1      osc
rst_n               in   1      osc     board reset (``osc_rst_n``)
activity_toggle     in   1      osc     the probe's toggle, synchronized
cycle_gray          in   8      osc     the probe's Gray count, synchronized
alignment_held      in   1      osc     the probe's alignment flag, synchronized
adc_locked          in   1      osc     PLL_ADC lock, synchronized
resend_request      out  1      osc     one-cycle pulse, to the register file through a
                                        ``pulse_sync``
resend_done         in   1      osc     one-cycle pulse back through a ``pulse_sync``
hold_adc            out  1      osc     to ``loss_hold_adc``
hold_dac            out  1      osc     to ``loss_hold_dac``
select_fallback     out  1      osc     to ``select_fallback``, one cycle after the holds
immediate           out  1      osc     to ``fallback_immediate``
clock_lost          out  1      osc     one-cycle pulse a loss
alignment_failed    out  1      osc     one-cycle pulse a failed alignment step
status              out  6      osc     CLOCK_STATUS
rate                out  20     osc     ADC_RATE, changes once a window
==================  ===  =====  ======  ==================================================

Parameters, with the specification's figures as defaults: ``ACTIVITY_LIMIT``
(25), ``WINDOW_BITS`` (16), ``RATE_EXPECTED`` (157,286), ``RATE_TOLERANCE``
(157), ``GOOD_WINDOWS`` (4), ``RESEND_PERIOD`` (250,000), ``SETUP_TIMEOUT``
and ``ALIGN_TIMEOUT`` (25,000) and ``SWITCH_CYCLES`` (8), all in osc cycles
but the first three.

``adc_clock_probe`` runs in the adc domain. Its count and toggle run on the
board reset alone, so they go on while the monitor holds the adc domain.

==================  ===  =====  ======  ==================================================
adc_clock_probe     Dir  Width  Clock   Function
==================  ===  =====  ======  ==================================================
clk                 in   1      adc
board_rst_n         in   1      adc     ``adc_board_rst_n``
rst_n               in   1      adc     adc domain reset
aligned             in   1      adc     ``aligned`` of ``adc_capture``
activity_toggle     out  1      adc     flips every 16 cycles
cycle_gray          out  8      adc     Gray code of a free-running cycle count, one bit
                                        changes a cycle
alignment_held      out  1      adc     ``aligned`` has been high for HOLD_CYCLES (1,024)
                                        cycles in a row
==================  ===  =====  ======  ==================================================

Source layout
-------------

Every ``.sv`` file in rtl/lib, rtl/core, rtl/io and rtl/top is design source,
and a file whose name ends in ``_pkg.sv`` is a package that is read first. The
chip build reads rtl/lib, the FPGA build reads fpga/lib and, for simulation
only, the primitive models in fpga/sim. Unit testbenches live in tb/unit, the
top-level testbench and its device models in tb.

Model calls from SystemVerilog
------------------------------

Testbenches call the model through DPI-C (model/src/rts_dpi.cpp)::

    import "DPI-C" function int  rts_dpi_load_scenario(input string path);
    import "DPI-C" function void rts_dpi_kinematics(input longint timestamp, input int scatterer,
        output int delay, output int fraction, output int phase0, output int step, output int weight);
    import "DPI-C" function void rts_dpi_echo_begin(input longint timestamp, input int samples);
    import "DPI-C" function void rts_dpi_echo_input(input int index, input int i, input int q);
    import "DPI-C" function int  rts_dpi_echo_run();   // returns the saturated count
    import "DPI-C" function void rts_dpi_echo_output(input int index, output int i, output int q);

``rts_dpi_load_scenario`` returns 0 on success. The echo calls work on one
chirp at a time with the loaded scenario. A testbench includes these imports
from model/include/rts_dpi.svh, and its Verilator build compiles the model
from the make variables ``MODEL_SOURCES`` and ``MODEL_CFLAGS`` of mk/model.mk.
