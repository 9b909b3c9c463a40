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
     - planned: testbench grant-point tests
   * - R2
     - The yosys ECP5 library has port lists only for the hard blocks, so the
       FPGA build has no clocks or memory contents in simulation.
     - high
     - Cycle models of every primitive used, in fpga/sim, each with a
       directed test.
     - planned: check-primitives, both testbench builds
   * - R3
     - A divided clock made by a flop ticks after the parent-clock flops in
       the same time step, so the chip build's kinematics sees core data one
       cycle early.
     - high
     - The chip divider gates the parent clock with a latch-held strobe, and
       no clock in the cell library comes from a flop.
     - planned: check-clock-lint, both testbench builds
   * - R4
     - A one-chirp frame of 100 samples fits in the write FIFO, so its
       completion can reach the core while its words are still unwritten.
     - high
     - An END marker rides through each write FIFO and completion is the
       port's last-burst-written report.
     - planned: check-sdram, testbench one-chirp tests
   * - R5
     - With phase and range integrated from chirp to chirp, a frame that was
       processed but never replayed changes every later echo.
     - high
     - The kinematics evaluates each chirp from its own trigger timestamp.
     - planned: check-core-kinematics, testbench clock-loss test
   * - R6
     - A reset of one side of a dual-clock FIFO leaves the other side's
       pointers, and stale words reach the radar until a board reset.
     - high
     - Every crossing is reset as one unit from either side.
     - planned: check-crossings, testbench domain-reset tests
   * - R7
     - A missed trigger shifts every later chirp by one without an error.
     - high
     - Chirp headers carry the chirp number and captured offset, and the DAC
       side matches them to its own trigger offsets.
     - planned: check-io, testbench trigger tests
   * - R8
     - An ADC that returns at a wrong rate or in its power-on mode passes a
       toggle-and-lock test.
     - high
     - The monitor checks the rate within 0.1 %, resends the set-up and
       waits for word alignment.
     - not built yet
   * - R9
     - A frame-shape write while a captured frame waits makes processing and
       replay use the wrong shape.
     - high
     - The capture stores the shape with the buffer, and REPLAY_LATENCY is
       latched at each replay frame start.
     - planned: testbench mid-frame register write test
   * - R10
     - The loss reset cleared the timestamp counter, so objects jumped after
       a loss.
     - high
     - Only the board reset clears the timestamp counter and frame numbers.
     - planned: testbench clock-loss test
   * - R11
     - The frame clock cannot feed both a PLL and its deserializer.
     - high
     - PLL_ADC locks to DCO, and FCO feeds only its IDDR71B.
     - planned: check-pack
   * - R12
     - A planted constraints fault passes lint, simulation, synthesis and
       pack.
     - medium
     - A constraints check compares every LPF line with the pin plan, the
       clock table and the device database.
     - planned: check-constraints-mutants
   * - R13
     - A quarter-wave table in LUTs costs about 2,200 LUTs a lane.
     - medium
     - One block RAM per lane holds the table.
     - planned: first place-and-route record
   * - R14
     - The oscillator pin in bank 0 reaches only the PLL that the ADC needs.
     - high
     - The oscillator moves to URC_GPLL1T_IN and feeds PLL_SYS directly.
     - planned: check-constraints, first place-and-route record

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
     - planned: check-io, testbench frame-gap test
   * - S2
     - An ADC that wakes in one-lane mode runs its bit clock at twice the
       rate, so a monitor that resends the set-up only once the rate is right
       never recovers.
     - high
     - During a loss the set-up is resent periodically whatever the rate, and
       once more when the rate is right.
     - not built yet
   * - S3
     - The PLL's lock output can hold its last state when its reference
       stops, and the 2^16-cycle rate window takes up to 2.6 ms to notice, so
       stale echo can reach the radar.
     - high
     - An osc-domain activity detector trips within about 1 us of a missing
       adc toggle.
     - not built yet
   * - S4
     - 2,400-sample chirps every 2,500 samples with REPLAY_LATENCY 150: the
       next trigger arrives while the previous chirp is still being emitted,
       and the head-is-earlier rule cuts every second chirp.
     - high
     - Triggers are queued with their offset and due cycle, and a trigger is
       matched only after the previous chirp has left the FIFO.
     - planned: check-io, testbench back-to-back test
