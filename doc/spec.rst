Echo generator specification
============================

The echo generator takes the radar's transmitted chirp as I/Q samples at
60 MS/s, captures a whole frame of chirps into SDRAM, computes the summed echo
of 128 moving scatterers at about a nineteenth of real time, and replays that
echo on the radar's chirp triggers during a later frame of the same shape.
This document defines every output sample and every rule that decides which
echo is replayed when. The ports, pins and registers are in the interface
document (Echo generator interface).

Rates and sizes
---------------

================================  ==================  ==============================================
Figure                            Value               Derivation
================================  ==================  ==============================================
Sample rate                       60 MS/s             ADC frame clock
Sample                            14-bit I and Q      two's complement, 32 bits in memory
Samples per chirp                 up to 2,400         40 us at 60 MS/s
Chirps per frame                  up to 128
Frame                             1,228,800 bytes     128 x 2,400 x 4 bytes
Capture and replay streams        240 MB/s each       60 MS/s x 4 bytes
Core work per frame               39.3 M              128 scatterers x 307,200 samples
Core throughput                   400 M/s             8 lanes x 50 MHz, one scatterer a lane a cycle
Processing time per frame         98.3 ms             39.3 M / 400 M/s, plus per-chirp overhead
Processing streams                12.5 MB/s each way  one sample per 16 core cycles
SDRAM peak                        1,067 MB/s          64 bits x 133.3 MHz
SDRAM at 70 % efficiency          747 MB/s
SDRAM load                        505 MB/s            240 + 240 + 12.5 + 12.5
Range per sample                  2.498 m             c / (2 x 60 MHz)
Delay ring                        2,048 samples
Largest integer delay             2,040 samples       5.10 km
Fractional delay step             1/64 sample         3.9 cm
Carrier phase resolution          2^-32 cycle         accumulator; 2^-12 cycle at the table
================================  ==================  ==============================================

Numbers
-------

Every quantity below is an integer. A width written as Qm.n has m integer
bits (sign included where signed) and n fraction bits. ``>>>`` is an
arithmetic shift, which rounds toward minus infinity. "mod 2^k" keeps the low
k bits, read back as unsigned unless the text says signed.

Samples
~~~~~~~

A sample is a pair of 14-bit two's complement values, I and Q. In memory and
in 64-bit stream words a sample takes 32 bits, ``{Q[15:0], I[15:0]}``, each
half sign-extended from 14 bits. Inside the core a sample is 28 bits,
``{Q[13:0], I[13:0]}``.

Timestamps
~~~~~~~~~~

The adc domain counts its clock cycles in a 48-bit timestamp counter, one
count per sample. Only the board reset clears it. It stops while the ADC
clock is stopped, so the scenario pauses during a clock loss.

Units of range
~~~~~~~~~~~~~~

Ranges are held in units of half the carrier wavelength, so one unit of range
is one cycle of round-trip carrier phase, and a range-rate in units per
sample is directly a phase increment per sample. Delay in samples is range
times fs/f0, with fs/f0 in the RATE_RATIO register.

Kinematics
----------

Once per chirp the kinematics engine evaluates all 128 scatterers at the
chirp's trigger timestamp T. Object o (0 to 7) owns scatterers 16o to 16o+15,
and scatterer s owns motion table s.

Object settings
~~~~~~~~~~~~~~~

=========  =======================  =================================================
Setting    Format                   Meaning
=========  =======================  =================================================
R0         unsigned Q24.32          bulk range at T0, half-wavelength units
V          signed Q0.32 (32 bits)   bulk range-rate, half-wavelength units per sample
THETA0     unsigned 40 bits         motion phase at T0, cycles x 2^40
F          unsigned 32 bits         motion rate, cycles x 2^40 per sample
ENABLE     1 bit                    a disabled object's scatterers get weight zero
=========  =======================  =================================================

Global settings are T0 (48 bits, a timestamp), RATE_RATIO (unsigned 24 bits,
fs/f0 x 2^34) and GAIN_SHIFT (6 bits).

Motion tables
~~~~~~~~~~~~~

A motion table has 256 entries over one motion period. Each entry is 36
bits, ``{DISP[17:0], AMP[17:0]}``. DISP is the scatterer's radial
displacement from the object's bulk range, signed Q10.8 in half-wavelength
units (plus or minus 512 units, about 1 m). AMP is its amplitude, signed
Q1.17.

Evaluation
~~~~~~~~~~

For a chirp with timestamp T::

    dt     = (T - T0) mod 2^48, read as signed 48 bits
    theta  = (THETA0 + F * dt) mod 2^40                     per object
    range  = (R0 + V * dt) mod 2^56                         per object, Q24.32
    i      = theta[39:32]            table index
    j      = (i + 1) mod 256
    frac   = theta[31:24]            8-bit interpolation fraction
    dd     = DISP[j] - DISP[i]       19 bits signed
    disp   = DISP[i] * 256 + dd * frac                      Q10.16, 27 bits signed
    da     = AMP[j] - AMP[i]
    amp    = (AMP[i] * 256 + da * frac) >>> 8               18 bits signed
    rs     = (range + disp * 2^16) mod 2^56                 scatterer range, Q24.32
    delayq = ((rs >> 16) * RATE_RATIO) >> 44                delay in 1/64 samples
    delayq = min(delayq, 2040 * 64)
    rate   = (V + ((dd * F) >>> 8)) mod 2^32                units of 2^-32 per sample
    phase0 = (-rs) mod 2^32                                 start phase, cycles x 2^32
    step   = (-rate) mod 2^32                               phase step per sample
    weight = ENABLE ? amp : 0

The engine hands the lanes, for each scatterer, the integer delay
``D = delayq >> 6`` (11 bits), the fraction ``f = delayq mod 64`` (6 bits),
phase0, step and weight. A scatterer whose range wraps below zero gets a very
large rs and so the largest delay, which is harmless and is left that way.

Echo lanes
----------

For output sample n (0 to N-1) of a chirp of N samples, scatterer s
contributes one term, and the 128 terms are summed.

Gather
~~~~~~

The input of the current chirp is x[k] for 0 <= k < N. Every other index
reads as zero, so no sample of an earlier chirp leaks into this one. With
``m = n - D - 1`` the four taps are x[m-1], x[m], x[m+1] and x[m+2].

Interpolation
~~~~~~~~~~~~~

The taps are combined by cubic Lagrange interpolation at
``t = (64 - f) / 64`` between the nodes -1, 0, 1 and 2 (t is measured from
node m). Fraction 0 gives t = 1, which picks x[m+1] = x[n-D] exactly. The
coefficients are ``h[k][f] = round(L_k(t) * 2^16)`` for k = 0 to 3, signed
Q2.16 (18 bits), with round half away from zero, where L_k is the Lagrange
basis polynomial of node k-1. Per component (I and Q)::

    acc = h0 * x[m-1] + h1 * x[m] + h2 * x[m+1] + h3 * x[m+2]
    u   = (acc + 2^15) >>> 16                                 16 bits signed

Rotation
~~~~~~~~

The carrier phase of sample n is ``phase(n) = (phase0 + n * step) mod 2^32``.
Its top 12 bits ``a = phase(n)[31:20]`` address a quarter-wave table of 1,024
entries, ``T[i] = round(131071 * sin(2 pi (i + 0.5) / 4096))``. With quadrant
``q = a[11:10]`` and index ``i = a[9:0]``:

===  ==============  ==============
q    sine            cosine
===  ==============  ==============
0    T[i]            T[1023 - i]
1    T[1023 - i]     -T[i]
2    -T[i]           -T[1023 - i]
3    -T[1023 - i]    T[i]
===  ==============  ==============

The half-step offset makes every quadrant an exact mirror, so no entry sits
at zero or at full scale and the 12-bit truncation of the phase behaves as a
rounding to the step's centre. Then::

    ri = (ui * cos - uq * sin + 2^16) >>> 17                  16 bits signed
    rq = (ui * sin + uq * cos + 2^16) >>> 17

Weight and lane sum
~~~~~~~~~~~~~~~~~~~

Each rotated term is multiplied by its weight without rounding,
``zi = ri * weight`` and ``zq = rq * weight`` (34 bits). A lane sums its 16
terms exactly (38 bits), and the combiner sums the eight lane sums exactly
(41 bits).

Combiner
~~~~~~~~

With g = GAIN_SHIFT, the output is ``y = sat14((sum + 2^(g-1)) >>> g)`` for
g > 0 and ``y = sat14(sum)`` for g = 0. ``sat14`` clamps to -8,192 and 8,191.
GAIN_SHIFT = 17 gives unity gain for a single scatterer of weight 1.0 when
the interpolation and rotation are exact. A sample whose I or Q clamps counts
once in SATURATED_SAMPLES.

Generated tables
~~~~~~~~~~~~~~~~

The coefficient table and the quarter-wave table are written by one
generator (model/gen_tables.py) into a C++ header for the model and a
SystemVerilog package for the RTL (rtl/core/echo_tables_pkg.sv, with
``INTERPOLATION_COEFFICIENT[0:63][0:3]`` as signed 18-bit values indexed by
fraction and tap, and ``QUARTER_SINE[0:1023]`` as 18-bit values). Both files are committed with the
generator and say so.

Memory layout
-------------

The SDRAM holds five frame buffers, two input buffers (0 and 1) and three
echo buffers (2, 3 and 4). A 64-bit word address is
``{buffer[2:0], chirp[6:0], word[10:0]}``, so each chirp has a slot of 2,048
words that begins on a row boundary.

=========  ===============================================================
Word       Contents
=========  ===============================================================
0          [47:0] trigger timestamp, [54:48] chirp number, rest zero
1          [31:0] offset from the frame's first trigger in samples,
           [43:32] samples per chirp, rest zero
2 + k      samples 2k in [31:0] and 2k + 1 in [63:32]
=========  ===============================================================

An echo buffer has the same layout, with the header words copied from the
input chirp and the echo samples in place of the captured ones. A chirp with
an odd number of samples pads its last word with zero.

Stream words
------------

Every stream between a client and the SDRAM controller is a 66-bit token
``{kind[1:0], data[63:0]}``.

Write streams (capture to port 0, processing to port 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =============================================================
kind   name     data
=====  =======  =============================================================
01     START    [2:0] buffer, [9:3] chirp: the next DATA token goes to word 0
               of that chirp's slot
00     DATA     one 64-bit word, at the next address of the slot
10     END      the frame descriptor (below). The port reports it back once
               every earlier DATA word is in the SDRAM
=====  =======  =============================================================

The END report is the last-burst-written report. It carries the END token's
data unchanged.

Frame descriptor (END data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  =================================================================
Bits      Field
========  =================================================================
[0]       abort: the frame was incomplete or had an early trigger
[3:1]     buffer
[15:4]    samples per chirp (N)
[23:16]   chirps per frame (C)
[31:24]   chirps written
[47:32]   frame number (filled in by the sequencer on the echo side)
[63:48]   capture offset
========  =================================================================

Replay stream (port 1 to the dac domain)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====  =======  =============================================================
kind   name     data
=====  =======  =============================================================
01     HEADER   [63:56] frame tag (low 8 bits of the frame number),
               [55] last chirp of the frame, [54:48] chirp,
               [43:32] samples per chirp, [31:0] captured offset
00     DATA     two samples, 2k in [31:0] and 2k + 1 in [63:32]
=====  =======  =============================================================

Processing read stream (port 2 to the core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 2 is a plain read port. The speed bridge asks for runs of up to 64
words that do not cross a row (512 words) and takes the words back in order.

Chip library cells
------------------

The RTL instantiates the cells below and never a primitive. Each cell has a
chip binding in rtl/lib and an FPGA binding in fpga/lib, and both meet the
cycle behaviour given here exactly.

Clock gate (chip_icg)
  Ports ``clk_in, enable, clk_out, clk_en``. A register on ``clk_out`` that
  qualifies its update with ``clk_en`` updates at a rising edge of ``clk_in``
  exactly when ``enable`` was high just before that edge. The chip binding
  gates the clock through a latch that is open while ``clk_in`` is low and
  ties ``clk_en`` high. The FPGA binding passes the clock and drives
  ``clk_en`` from ``enable``.

Clock divider (chip_clock_divider, parameter RATIO)
  Ports ``clk_in, rst_n, clk_out, clk_en, strobe``. ``strobe`` is high for
  one ``clk_in`` cycle in every RATIO, first in the cycle after reset is
  released. A register on ``clk_out`` qualified by ``clk_en`` updates at the
  rising edge of ``clk_in`` that ends a strobe cycle. The chip binding gates
  the parent clock with a latch-held copy of the strobe, so the divided edge
  falls in the same time step as the parent's. The FPGA binding passes the
  clock and drives ``clk_en`` from the strobe. A port between a divided and an
  undivided block carries ``strobe``.

Single-port SRAM (chip_sram_1p, parameters WIDTH and DEPTH)
  Ports ``clk, enable, write, address, write_data, read_data``. A read
  returns the word one cycle later and ``read_data`` holds until the next
  read. A write does not change ``read_data``.

Two-port SRAM (chip_sram_2p) and dual-clock SRAM (chip_sram_2p_dual_clock)
  One write port ``write_enable, write_address, write_data`` and one read port
  ``read_enable, read_address, read_data``, on one clock or on their own
  clocks. Read latency is one cycle. A read of the word being written in the
  same cycle is a design error: the chip binding asserts on it and returns X.

Delay memory (chip_delay_memory, parameters LANES = 8 and DEPTH = 2,048)
  One write port ``write_enable, write_address, write_data[27:0]`` and LANES
  read ports. Read port l takes ``read_address[l]`` and one cycle later
  returns the four words at read_address - 1, read_address, read_address + 1
  and read_address + 2 (mod DEPTH), packed lowest address first. A read of a
  word written in the same cycle is a design error. The FPGA binding gives
  each lane a replica of four 512 x 36 block RAMs split by address mod 4.

LVDS receiver (chip_lvds_rx7, parameter LANES)
  Takes the bit clock (DCO), the frame clock (FCO) and LANES data lanes at
  seven bits per frame, double data rate. It gives the divided clock
  ``clk_out`` (bit clock / 3.5), one 7-bit word per lane and a 7-bit FCO
  word on that clock, and takes ``align``, a one-cycle pulse that moves the
  word boundary one bit later. Bit 6 of a word is the earliest bit received.
  Its latency from pins to word is the same in both bindings.

DDR output (chip_ddr_out)
  Ports ``clk, rst, d_rise, d_fall, q``. The values presented at a rising
  edge of ``clk`` appear on ``q``, ``d_rise`` during the following high
  phase and ``d_fall`` during the low phase after it, with the same latency
  in both bindings as the ODDRX1F primitive.

Quarter-wave ROM (quarter_sine_rom)
  Ports ``clk, address_a[9:0], data_a[17:0], address_b[9:0], data_b[17:0]``.
  Two read ports on one clock, each returning ``T[address]`` one cycle after
  the address, from the generated table package ``echo_tables_pkg``
  (``QUARTER_SINE[0:1023]``). The FPGA binding is an inferred ROM that yosys
  places in one DP16KD.

PLL (chip_pll) and clock mux (chip_clock_mux)
  The PLL's parameters are the reference, feedback and output dividers. Its
  outputs run at the divided VCO frequency, and after lock their edges fall
  at the same simulation times in both bindings. ``lock`` rises once the
  outputs are stable and falls when the reference stops or drifts out of
  range. The clock mux switches without a glitch between two clocks on
  ``select``.

Synchronizer (chip_sync, parameters WIDTH and STAGES = 2)
  Ports ``clk, rst_n, d, q``. ``q`` follows ``d`` after STAGES rising edges.

Frames, capture and replay
--------------------------

Trigger and frames
~~~~~~~~~~~~~~~~~~

The radar's chirp trigger is sampled by the adc domain and, separately, by
the dac domain, each through a two-stage synchronizer. A trigger is a rising
edge of the synchronized signal, and it occurs at the cycle (timestamp) in
which the edge is seen. A frame begins at the first trigger after at least
FRAME_GAP samples without one. After any reset of the domain the count of
samples without a trigger starts from zero, so a frame already under way is
never joined halfway.

A frame holds CHIRPS_PER_FRAME chirps (C, 1 to 128) of SAMPLES_PER_CHIRP
samples (N, 1 to 2,400). Chirp k's window holds the N samples from timestamp
``T_k + CAPTURE_OFFSET`` on, where T_k is its trigger. Its offset is
``T_k - T_0``, with T_0 the frame's first trigger.

================  ===============================================================
Case              Rule
================  ===============================================================
Early trigger     A trigger before the previous chirp's window has ended. The
                  frame is aborted and EARLY_TRIGGERS counts it.
Incomplete frame  FRAME_GAP samples pass without a trigger before C chirps.
                  The frame is aborted and INCOMPLETE_FRAMES counts it.
Extra trigger     A trigger after C chirps and before the next gap. It is
                  counted in EXTRA_TRIGGERS and ignored.
================  ===============================================================

Capture
~~~~~~~

The capture is idle until the sequencer grants it a free input buffer. It
then waits for the next frame start. At that trigger it latches N, C and
CAPTURE_OFFSET, so a register write while running affects only frames that
start after it. It writes each chirp as a START token, the two header words
and the window's samples, and ends the frame with an END token carrying the
frame descriptor. The frame counts as captured only when port 0 reports that
END token written. An aborted frame still sends END, with the abort bit set,
and the sequencer frees the buffer.

Processing
~~~~~~~~~~

The sequencer hands the oldest captured input buffer and a free echo buffer
to the speed bridge and numbers the frame. The speed bridge processes the
chirps in order with the shape stored in the descriptor. For each chirp it
sends the timestamp to the kinematics engine, streams the N samples through
the lanes, and writes the header words and echo samples to the echo buffer.
The echo counts as complete when port 3 reports its END token written. The
scenario settings that the core reads are latched at the start of each
frame's processing.

Replay
~~~~~~

When the replay has fetched the last chirp of its current frame, or when it
is idle, it asks the sequencer for its next buffer. The sequencer grants the
newest complete echo at that moment, with its frame number, or answers that
none is ready. An echo that completes after the grant waits for the next one.
The replay reader streams the granted frame into the replay FIFO, a HEADER
token before each chirp's DATA tokens. The DAC side switches frames only at a
frame start, and latches REPLAY_LATENCY there.

At each trigger inside a frame the DAC side measures its own offset from the
frame's first trigger and queues the trigger with that offset and its due
cycle, ``trigger + REPLAY_LATENCY``. A queued trigger is matched only once
the chirp before it has left the FIFO. It matches the chirp at the head of
the FIFO when the two offsets differ by less than half the stored samples per
chirp. The matched chirp's N samples are emitted from the due cycle on, one a
cycle.

================  ===============================================================
Case              Rule
================  ===============================================================
Match             The chirp is emitted in full.
Head is earlier   A trigger was missed. The DAC side emits zero for this
                  trigger, and asks the SDRAM side to flush the crossing and
                  restart at the chirp after the head.
Head is later     An extra trigger. It emits zero and leaves the FIFO alone.
Frame gap         FRAME_GAP passes with chirps of the current frame left. The
                  DAC side flushes them and ends the frame, so the replay asks
                  for its next buffer.
================  ===============================================================

Before the first echo, during a clock loss and for every unmatched trigger
the DAC outputs zero, which is mid-scale because the DAC is set to two's
complement over its SPI.

Fixed latency
~~~~~~~~~~~~~

The trigger-to-DAC latency is REPLAY_LATENCY plus the fixed DAC pipeline,
both counted in the dac domain. No FIFO, synchronizer or SDRAM latency lies
on that path.

Domain resets
-------------

Every domain has its own reset, asserted asynchronously and released
synchronously in that domain. The board reset (the reset button, or power-up
through the osc domain) resets every domain and is the only reset that clears
the configuration registers, the counters, the timestamp counter and the
frame numbers. The host can hold any one of the core, sdram, adc and dac
domains in reset through DOMAIN_RESET, and the clock-loss monitor holds the
adc and dac domains. Every crossing is reset as one unit from either side, and
neither side accepts a transfer until both sides are out of reset.

======  ======================================================================
Domain  What its reset alone does
======  ======================================================================
core    Clears the echo core, the speed bridge and the sequencer. Every buffer
        becomes free, so a frame being captured, processed or replayed is
        dropped, and the capture and replay start again at a frame start.
        The register file keeps its contents.
sdram   Restarts the controller's power-up sequence. The SDRAM contents are
        not trusted afterwards, so the sequencer frees every buffer as it
        does for a core reset.
adc     Aborts the capture in progress and frees its buffer. Frame detection
        needs a full FRAME_GAP before its next frame. The timestamp counter
        keeps counting from where it stopped.
dac     Stops the replay and outputs zero. The replay FIFO is reset as one
        unit, the replay reader drops its frame, and the replay starts again
        with the next granted echo at the first frame start after a full
        FRAME_GAP.
usb     Drops the command in progress. Registers are untouched.
======  ======================================================================

While a domain is in reset, the host sees its bit set in STATUS, and a
register access that needs that domain is answered with status 0x03.

Lost clock
----------

When the radar or its front end power-cycles, the ADC clock stops. The DAC
must still be clocked and must output zero, so no stale echo reaches the
radar, and replay must resume without host action once a complete frame
arrives after the clock returns.

Detection
~~~~~~~~~

A monitor in the osc domain watches three things:

* an activity detector, which sees a toggle that the adc domain flips every
  16 adc cycles through a two-stage synchronizer, and trips when no edge has
  arrived for 25 osc cycles (1 us), about four toggle periods;
* a rate count of adc cycles over 2^16 osc cycles (2.62 ms), whose expected
  value is 157,286 and whose window is plus or minus 157 (0.1 %);
* the lock output of PLL_ADC.

The activity detector is needed because the ECP5 PLL's lock output is
registered by its input clock and can hold its last value when that clock
stops. A PLL model that drops lock at once would hide that.

Loss
~~~~

Any of the three holds the adc and dac domains in reset and moves the dac
clock mux to the oscillator-derived 60 MHz, so the DAC keeps its clock and
outputs zero. The capture in progress is aborted and the echo buffers are
kept. The timestamp counter stops with the ADC clock, so the scenario pauses
during the loss.

Recovery
~~~~~~~~

While the loss lasts, the monitor resends the ADC's SPI set-up from the
registers every 10 ms whatever the rate, because an ADC that lost its set-up
may run its bit clock at another rate until it is set up again (in one-lane
mode the bit clock doubles). Once activity has been present, the rate in its
window for four windows in a row and PLL_ADC locked, the monitor sends the
set-up once more, releases the adc domain, and waits up to 1 ms for word
alignment on the frame clock to hold for 1,024 cycles. It then switches the
dac clock mux back with the dac domain held in reset, and releases it. If
alignment fails, the monitor stays on the fallback clock, counts the failure
and starts again from the periodic set-up.

Replay resumes at the first frame start seen after that, which needs a full
FRAME_GAP, so a frame already under way is never joined halfway.

The monitor is not built yet. The rules above are its specification, and the
test plan lists its tests.
