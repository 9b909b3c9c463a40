Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the
failing case, its severity, the fix and the test or run that covers it. A
test named as planned has not run yet, and the known-issues list in the
README says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With REPLAY_LATENCY of 20 samples, an echo that completes 1 us before
       a frame start needs about 2 us to reach the replay FIFO, so chirp 0
       underflows if the replay takes the newest echo at the frame start.
     - high
     - The replay asks for its next buffer once it has fetched the last
       chirp of its frame, or when idle, and gets the newest complete echo at
       that moment. A later echo waits one frame.
     - grant_point on both builds, and the grant rule in the Murphi model
   * - R2
     - The yosys ECP5 library has port lists only for the hard blocks, so the
       FPGA build has no clocks or memory contents in simulation.
     - high
     - Cycle models of every primitive used, in fpga/sim, each with a
       directed test.
     - check-primitives, check-lib-cells, every testbench test on the FPGA build
   * - R3
     - A divided clock made by a flop ticks after the parent-clock flops in
       the same time step, so the chip build's kinematics sees core data one
       cycle early.
     - high
     - The chip divider gates the parent clock with a latch-held strobe, and
       no clock in the cell library comes from a flop.
     - check-clock-lint (seen to fail on a planted flop divider and on a
       unit's own latch gate), check-lib-cells, check-core-kinematics (the
       kinematics ports on core / 2 traced cycle for cycle and compared
       between the builds, seen to fail in check-core-kinematics-planted),
       check-tb-builds
   * - R4
     - A one-chirp frame of 100 samples fits in the write FIFO, so its
       completion can reach the core while its words are still unwritten.
     - high
     - An END marker rides through each write FIFO and completion is the
       port's last-burst-written report.
     - check-sdram (END report order), one_chirp_arbitration on both builds
   * - R5
     - With phase and range integrated from chirp to chirp, a frame that was
       processed but never replayed changes every later echo.
     - high
     - The kinematics evaluates each chirp from its own trigger timestamp.
     - check-core-kinematics, loss_during_processing on both builds
   * - R6
     - A reset of one side of a dual-clock FIFO leaves the other side's
       pointers, and stale words reach the radar until a board reset.
     - high
     - Every crossing is reset as one unit from either side.
     - check-crossings, reset_core, reset_sdram, reset_adc and reset_dac on both builds
   * - R7
     - A missed trigger shifts every later chirp by one without an error.
     - high
     - Chirp headers carry the chirp number and captured offset, and the DAC
       side matches them to its own trigger offsets.
     - check-io, check-dac-model-compare, missing_extra and early_trigger on both builds
   * - R8
     - An ADC that returns at a wrong rate or in its power-on mode passes a
       toggle-and-lock test.
     - high
     - The monitor checks the rate within 0.1 %, resends the set-up and
       waits for word alignment.
     - check-clock-monitor (a rate 0.5 % fast for 41 ms never recovers, the
       window edges, an alignment failure), loss_wrong_rate and
       loss_power_on_mode on both builds
   * - R9
     - A frame-shape write while a captured frame waits makes processing and
       replay use the wrong shape.
     - high
     - The capture stores the shape with the buffer, and REPLAY_LATENCY is
       latched at each replay frame start.
     - shape_change on both builds, model tests of settings latched at frame start
   * - R10
     - The loss reset cleared the timestamp counter, so objects jumped after
       a loss.
     - high
     - Only the board reset clears the timestamp counter, and only the board
       reset and a loss of PLL_SYS lock clear the frame numbers.
     - the timestamp counter and the monitor's probe have the board reset
       only (check-io, check-clock-monitor), loss_recovery and the other
       loss tests on both builds (timestamps behind the ADC's frames by
       exactly the frames sent during the hold, frame numbers rising, the
       frames after the loss exact)
   * - R11
     - The frame clock cannot feed both a PLL and its deserializer.
     - high
     - PLL_ADC locks to DCO, and FCO feeds only its IDDR71B.
     - check-pack
   * - R12
     - A planted constraints fault passes lint, simulation, synthesis and
       pack.
     - medium
     - A constraints check compares every LPF line with the pin plan, the
       clock table and the device database.
     - check-constraints-mutants (twelve mutated LPFs rejected)
   * - R13
     - A quarter-wave table in LUTs costs about 2,200 LUTs a lane.
     - medium
     - One block RAM per lane holds the table.
     - check-synth (8 DP16KD for the tables); the place-and-route record
   * - R14
     - The oscillator pin in bank 0 reaches only the PLL that the ADC needs.
     - high
     - The oscillator moves to URC_GPLL1T_IN and feeds PLL_SYS directly.
     - check-constraints (oscillator on URC_GPLL1T_IN); the place-and-route record

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The radar drops from 128 to 64 chirps a frame during a 128-chirp
       replay. After trigger 63 the FIFO head is old chirp 64, which no later
       trigger matches, so the replay never fetches its last chirp and never
       asks for another buffer.
     - high
     - When FRAME_GAP passes with chirps of the current frame left, the DAC
       side flushes them and ends the frame, so the replay asks for its next
       buffer.
     - check-io replay chain, model tests, frame_gap_leftover on both builds
   * - S2
     - An ADC that wakes in one-lane mode runs its bit clock at twice the
       rate, so a monitor that resends the set-up only once the rate is right
       never recovers.
     - high
     - During a loss the set-up is resent periodically whatever the rate, and
       once more when the rate is right.
     - check-clock-monitor (resends 10 ms apart while the clock is stopped and
       while it runs 0.5 % fast), loss_power_on_mode on both builds
   * - S3
     - The PLL's lock output can hold its last state when its reference
       stops, and the 2^16-cycle rate window takes up to 2.6 ms to notice, so
       stale echo can reach the radar.
     - high
     - An osc-domain activity detector trips within about 1 us of a missing
       adc toggle.
     - check-clock-monitor (stop with the lock held high), the PLL contract
       and primitive tests (lock held while the reference stops),
       loss_stale_lock on both builds
   * - S4
     - 2,400-sample chirps every 2,500 samples with REPLAY_LATENCY 150: the
       next trigger arrives while the previous chirp is still being emitted,
       and the head-is-earlier rule cuts every second chirp.
     - high
     - Triggers are queued with their offset and due cycle, and a trigger is
       matched only after the previous chirp has left the FIFO.
     - check-io replay chain at full size, latency_back_to_back on both builds

Found during design
-------------------

These faults were found while the spec, the model and the RTL were written,
by model runs, the Murphi model, unit tests and the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - With an 8-bit motion-table fraction the wheels scenario's
       quantization error was -27.7 dB, because a rim moves up to 0.016
       carrier cycles within one fraction step.
     - medium
     - The fraction is 16 bits (theta[31:16]), which gives -44.3 dB.
     - the model figures run record, check-model-tests
   * - D2
     - Flushing the replay FIFO and rewinding the reader on a missed trigger
       races the DAC side's reads, and the reader may already be on the next
       buffer, so chirps of the old frame are lost.
     - high
     - The DAC side drops unplayable chirps itself, and skip and end
       requests only save fetches.
     - check-io, check-dac-model-compare
   * - D3
     - A port 0 END report that outlives a core or adc reset passes for a
       new frame's report (Murphi trace stale_capture_report).
     - high
     - A reset outlasts the port's report latency, which the SDRAM
       controller bounds by design, and the sequencer drops a report that
       matches no open grant.
     - make model (murphi-counterexamples), check-sequencer, check-sdram
       (END report latency)
   * - D4
     - The sequencer granted a capture buffer before it had seen the adc
       reset end (Murphi trace early_capture_grant).
     - high
     - No capture grant until the adc reset is seen to end.
     - make model, check-sequencer
   * - D5
     - An sdram reset met a replay grant still in its crossing (Murphi trace
       grant_in_flight).
     - high
     - The grant crossing is held in reset during an sdram reset.
     - make model, check-sequencer
   * - D6
     - After a core reset the replay reader waited for a grant that never
       came.
     - high
     - The reader asks again after a core reset.
     - check-io (core_reset_asking)
   * - D7
     - A trigger that followed a full gap but fell inside the last window
       started a frame, where the frame rules count an extra trigger.
     - medium
     - A whole frame is held until its last window ends.
     - check-capture-model-compare, check-io (in_window)
   * - D8
     - The DAC side can skip a chirp every cycle, and pulse_sync merges
       pulses closer than three core cycles, so SKIPPED_CHIRPS undercounted.
     - low
     - The dac domain counts skips and sends each count across.
     - check-dac-model-compare counts the pulses, and error_counters on
       both builds reads SKIPPED_CHIRPS after a burst of 49 skips
   * - D9
     - The forwarded SDRAM clock switched in the same instant as the
       command pads, so the parts saw no setup time.
     - high
     - The clock is forwarded from the PLL copy 2.8 ns behind the
       controller's clock.
     - every testbench test, through the SDRAM model's timing checks
   * - D10
     - A core reset that cancels an echo in mid-write left port 3's staged
       words in the SDRAM controller, and the next START wrote them into the
       buffer the sequencer had freed.
     - high
     - A write port is flushed while the write side of its token FIFO is in
       reset. A granted burst and a held END still finish.
     - check-sdram (flush phase), reset_core with the one-holder check on
       both builds
   * - D11
     - The full-size run missed the sdram clock (130.3 and 124.3 MHz against
       133.33 MHz) on ten LUT levels from the replay grant crossing through
       the reader's port 1 length and skip test back to the crossing's
       acknowledge. Out of context the same logic had passed at 170 to 180 MHz.
     - high
     - Every replay reader and write port decision leaves from a register,
       and the out-of-context harness includes the crossings at a 200 MHz
       target.
     - the out-of-context timing run record, the place-and-route record (the
       final netlist meets 133.33 MHz on every seed that routed)
   * - D12
     - A grant that a core reset ended before its FRAME token still took a
       sequence number, so after several core resets an end request for an
       old frame stopped a new one (Murphi trace aborted_grants).
     - medium
     - The replay reader numbers frames by their FRAME tokens and takes
       requests only after the token.
     - make model (replay_stream, and aborted_grants among the
       counterexamples), check-io (the replay reader's aborted_grants
       scenario), check-io-old-reader
   * - D13
     - With the kinematics engine on core / 2, eight enabled objects took
       2,290 core cycles a chirp, slower than the lanes on short chirps, and
       five top-level tests missed their timing.
     - medium
     - The engine skips disabled objects, whose lanes never run.
     - check-core-kinematics, clock_gating on both builds
   * - D14
     - A chirp cut short by a core reset during its emission left the DAC
       side owing its missing samples, which it then took out of the next
       echo, and a chirp could play a later chirp's queued samples.
     - high
     - A chirp whose emission runs dry gives up its remaining words, and
       each queued sample carries its chirp's 2-bit tag, so a chirp takes
       only its own samples.
     - stream_underrun on both builds, check-io (cut, cut_overlap and
       starved_edge, with planted faults)
   * - D15
     - A usb reset could let a stale answer that arrived more than about
       11 USB cycles later pass for the next command's.
     - medium
     - Every command carries an 8-bit tag that the usb reset does not clear,
       and the bridge drops an answer with another tag.
     - check-host, usb_stale_answer on both builds (the usb reset net is
       forced, because no pin resets the usb domain alone)
   * - D16
     - A glitch-free clock mux closes the old clock's gate on an edge of that
       clock, so it never leaves a PLL_ADC output that has stopped, and the
       DAC would stay unclocked for the whole loss.
     - high
     - The mux cell has an ``immediate`` input (MODESEL on the DCSC) that
       switches at once. The monitor uses it whenever the DAC clock moves,
       always with the dac domain held in reset.
     - check-lib-cells (clock_mux), check-primitives (pll_dcs), each with a
       planted fault
   * - D17
     - The first rate window after the board reset starts before the ADC
       clock is seen, so its short count would trip the monitor 2.6 ms after
       power-up in every test.
     - high
     - A window counts only if activity and lock held all through it, and the
       window under way when a hold begins never counts.
     - check-clock-monitor, every top-level test (no loss counted)
   * - D18
     - ADC_RATE was 18 bits wide, which cannot hold the 314,573 cycles a
       window of an ADC whose bit clock has doubled in one-lane mode.
     - low
     - ADC_RATE is 20 bits and saturates.
     - check-clock-monitor (a doubled rate reads 314,572 to 314,573)
   * - D19
     - With TXE# high at one edge alone, the chip refused the answer byte
       strobed there and took the one strobed at the next edge, which the
       bridge had chosen before it could see the refusal (Murphi trace
       answers_on_rising_samples). The bridge relied on TXE# staying high for
       two edges, which the FIFO chip's data sheet does not promise.
     - high
     - TXE# is sampled on the falling CLKOUT edge too, so the bridge knows
       before each edge whether the byte on the pins goes, and sets up the
       next byte or the same one again. The 1.18 ns window for that sample
       is an assumed figure.
     - make model (host_answers), check-host (TXE# high for one edge, two
       edges and at random), check-host-planted (txe_rising, no_rewind)
   * - D20
     - A register file reset alone (PLL_SYS losing lock) cleared both host
       crossings, so the bridge waited for an answer that never came until
       the next board reset.
     - high
     - The bridge sees the reset through a synchronizer and answers the
       command in progress itself with status 0x06 in its usual length,
       reading and dropping the rest of a block write.
     - check-host (a held set-up write, a read, a table load and a block
       read cut short, a command during the reset and one across it),
       check-host-planted (lost_ignored, lost_no_drain, lost_status)
   * - D21
     - RXF# high at one edge in every three met every retry of a command's
       last byte, which goes out as a lone strobe three edges after the one
       refused, so the bridge read nothing more.
     - medium
     - After a run of strobes that ended in a refusal, the bridge lets a
       pseudo-random 0 to 3 of its next chances to strobe go by.
     - check-host (RXF# high for one and two edges at periods 3, 5 and 7),
       check-host-planted (read_retry_fixed)
   * - D22
     - The complete design placed but did not finish routing on any of four
       seeds. Every lane's cells spread over the device, so the buses into
       the multipliers of all eight lanes met in the multiplier rows, and each
       lane's clock gate became one LUT-driven clock enable of 2,949 loads.
     - high
     - Each gate enable is a register of its own (asserted equal to the
       expression it replaces), and a floorplan keeps each lane in a quarter
       of one multiplier row with its delay banks, the kinematics unit in the
       bottom band and the SDRAM command stages beside their pins.
     - the place-and-route record (four seeds of the final netlist),
       check-core-echo with the planted mutant lane_gate_stale
   * - D23
     - Synthesis merged the 64 SDRAM DQ output-enable flops into one, which
       reached the far pads 4.4 to 8.2 ns after the clock, and the eight USB
       data enables likewise.
     - high
     - Each bidirectional pad keeps its own enable flop. The SDRAM DQ enable
       now rises one cycle before the first write word, and a WRITE waits
       six cycles after the last READ so that the parts have released DQ.
       The USB data enable already came on an edge before WR# fell, and the
       budget row now counts that lead.
     - check-sdram (DQ driven from both ends, enable lead), the SDRAM part
       models' bus checks (check-sdram-old-controller,
       check-sdram-early-enable), check-sdram-planted (short-turnaround,
       late-dq-enable), io-budgets-planted (late DQ release), the host
       bridge's enable check (write_before_enable of check-host-planted)
   * - D24
     - The clock monitor's activity bit reached the core domain's status
       synchronizer straight from a counter compare.
     - medium
     - The bit is registered in the osc domain first.
     - crossings on the committed seed, crossings-planted
   * - D25
     - The worst SDRAM paths on the routed seeds were single wires across
       the die: one DQM register to eight pads along the top edge, and the
       pin reset synchronizer to pads on both the top and bottom edges.
     - medium
     - Each DQM pad has its own mask register and each byte lane its own
       enable register and pin reset synchronizer, beside its pins. The
       command pins have theirs at the bottom. All copies are kept from
       merging.
     - the floorplan script's count of each copy in its region
   * - D26
     - An sdram reset stopped the forwarded clock at once, two cycles before
       the command pins took their reset state, so the last pulse at the
       parts could be cut short.
     - medium
     - The clock's DDR output has no reset and stops on a clock enable four
       cycles after the pins idle. It starts again before CKE rises.
     - check-sdram (idle edges before a stop, CKE low after a start),
       check-sdram-planted (clock-stops-early, early-cke)
   * - D27
     - The host bridge started its data drivers at the edge where the FIFO
       chip first saw OE# high, while the chip may drive for 7.15 ns after
       that edge (assumed), an overlap of 5.65 ns at every turnaround.
     - high
     - The drivers start two edges after OE# rises, 11.02 ns after the
       chip has let go.
     - check-host and every top-level test (the host model's contention
       check), check-host-bus-planted
   * - D28
     - RXF# and the read data could change 1 ns after CLKOUT, inside the
       hold of an input register on the undelayed primary clock (-2.00 ns
       on assumed figures), and TXE#'s falling-edge sample was a slice flop
       with no budget.
     - medium
     - RXF# and the read data pass the I/O logic's DELAYG in SCLK_ZEROHOLD
       mode, and TXE# is taken by its I/O cell's input register on the
       inverted clock, with a budget row of its own.
     - check-lib-pack (the delay and the inverted clock in the I/O logic),
       io-budgets-planted (the USB pins in their I/O cells),
       check-primitives-planted (delayg_stuck)
   * - D29
     - SETUP_RESENDS counted resends of an empty set-up list during a long
       power-up lock, 5 against the 3 that reached the ADC.
     - low
     - A resend counts only if it sends at least one word.
     - check-setup-resend, check-setup-resend-planted,
       check-tb-datasheet-lock and check-tb-fpga-datasheet-lock
   * - D30
     - The ADC receiver's divider and deserializers left the board reset,
       and the ADC clock's return after a loss, with the edge clock running.
     - medium
     - A state machine on the osc clock stops the edge clock, resets and
       releases the receiver and starts the edge clock again, after the
       board reset, while PLL_ADC is unlocked and at the end of every clock
       loss hold. The order is assumed, because the device note's text on
       it was not found.
     - check-clock-reset-receiver-planted, the primitive models' order
       checks (check-primitives-planted), every test on the FPGA build
   * - D31
     - An abort in a chirp's three header cycles let the chirp's queued
       sample words out where its header words belonged (N = 1, triggers
       two cycles apart). A chirp refused by a header overrun also reloaded
       the count of older words, and a frame start that found the previous
       END still waiting opened a header inside that frame.
     - medium
     - An aborted frame takes no further chirp or sample, finishes a header
       it has begun with the chirp's queued words, and drops the queued
       words of a chirp whose START has not left.
     - capture_abort_headers on both builds, the capture unit scenarios
       abort_header, abort_early, abort_overrun, abort_align and end_held,
       the plant abort_drops_header (check-io-planted)
   * - D32
     - A chirp that ran dry at a core reset held the DAC side's stream state
       until more words came, so the next trigger was never decided and the
       trigger queue filled (SKIPPED_CHIRPS 0, then 9, against 1).
     - medium
     - The dry chirp hands the stream back at once. Late words of it are
       dropped at the head as before.
     - dry_chirp_skips on both builds, the DAC unit scenario cut_empty
   * - D33
     - A loss of PLL_SYS lock reset the adc or dac domain after an odd number
       of DOMAIN_RESET writes to its bit, because the register file cleared
       the request toggle and the osc side, on the board reset only, took the
       fall for a request.
     - medium
     - The osc side of the toggles is cleared with the register file.
     - sys_lock_domains on both builds
   * - D34
     - The timestamp counter's enable was cleared asynchronously while the
       ADC clock could run, and the same held for registers of other resets
       that took core registers cleared by a DOMAIN_RESET, pulse_sync
       outputs and the host tag counter. A counter could take an increment
       in some bits only.
     - high
     - The enable follows the hold through a synchronizer and is cleared
       asynchronously only with adc_edge stopped, the core and sdram
       DOMAIN_RESET assert through their synchronizers, pulse_sync's
       destination and the tag counter take the other reset as data. The
       joint reset of cdc_fifo and cdc_handshake stays (known issues).
     - clock_edge_changes on both builds, check-clock-reset,
       check-reset-crossings and check-reset-crossings-planted
   * - D35
     - Frames of one- or two-sample chirps exactly at the token limit were
       aborted when CAPTURE_OFFSET + N equalled the spacing (N = 1 with
       CAPTURE_OFFSET 3 and N = 2 with CAPTURE_OFFSET 2, triggers four
       cycles apart). The last sample word of a chirp enters the word buffer
       in the next trigger's cycle and delays the next header by a cycle,
       and a header then counted as waiting in the cycle its last token left.
     - medium
     - A header whose last token leaves in the cycle of the next accepted
       chirp no longer counts as waiting, in the RTL and the model.
     - capture_token_limit on both builds, the capture unit scenarios
       token_limit and token_close, the model test capture_token_limit, the
       capture's model comparison
