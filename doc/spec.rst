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
count per sample. Only the board reset clears it. It counts only while the
clock-loss monitor lets the adc domain run, so the scenario pauses for a
clock loss, apart from at most two counts of an ADC clock that stops before
the hold reaches the adc domain (Lost clock, Loss).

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
and scatterer s owns motion table s. The RTL engine skips the scatterers of a
disabled object, whose lane is gated off and whose sum reads as zero, which
gives the same echo as their zero weights.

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
    frac   = theta[31:16]            16-bit interpolation fraction
    dd     = DISP[j] - DISP[i]       19 bits signed
    disp   = DISP[i] * 2^16 + dd * frac                     Q10.24, 35 bits signed
    da     = AMP[j] - AMP[i]
    amp    = (AMP[i] * 2^16 + da * frac) >>> 16             18 bits signed
    rs     = (range + disp * 2^8) mod 2^56                  scatterer range, Q24.32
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
GAIN_SHIFT = 17 gives close to unity gain for a single scatterer of full
weight (131,071, one step below 1.0, which Q1.17 cannot hold). A sample whose I or Q clamps counts
once in SATURATED_SAMPLES.

Quantization
~~~~~~~~~~~~

The widths above were set from the model's quantization error, measured
against a double-precision reference of the same scenario (the model figures
run record). With a 16-bit motion-table fraction the error is -43.8 dB for
the pedestrian, -43.9 dB for the cyclist and -44.3 dB for the wheels, one
frame of 128 chirps of 256 samples each. An 8-bit fraction gave -39.2, -34.0
and -27.7 dB, because a fast part such as a wheel rim moves up to 0.016
carrier cycles within one fraction step, so the fraction was widened.

Generated tables
~~~~~~~~~~~~~~~~

The coefficient table and the quarter-wave table are written by one
generator (model/gen_tables.py) into a C++ header for the model and a
SystemVerilog package for the RTL (rtl/core/echo_tables_pkg.sv, with
``INTERPOLATION_COEFFICIENT[0:63][0:3]`` as signed 18-bit values indexed by
fraction and tap, and ``QUARTER_SINE[0:1023]`` as 18-bit values). Both files are committed with the
generator and say so, and ``make check-tables-current`` fails when they differ
from a fresh generation. Icarus 13 has no unpacked array parameters, so under
Icarus the package declares the two tables as ``const`` variables instead. RTL
must therefore index them only at run time, never in a constant expression.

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
11     FRAME    [15:0] frame number, [17:16] sequence number (grants
                counted modulo 4), [43:32] samples per chirp, [55:48]
                chirps per frame. The chirps that follow belong to it.
01     HEADER   [63:56] frame tag (low 8 bits of the frame number),
                [55] last chirp of the frame, [54:48] chirp,
                [43:32] samples per chirp, [31:0] captured offset
00     DATA     two samples, 2k in [31:0] and 2k + 1 in [63:32]
=====  =======  =============================================================

Processing read stream (port 2 to the core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port 2 is a plain read port. The speed bridge asks for runs of up to 64
words that do not cross a row (512 words) and takes the words back in order.

SDRAM controller
----------------

The controller keeps at most one row open. A burst activates its row, issues
one READ or WRITE a cycle for 1 to 64 consecutive columns and precharges the
bank, and the next burst or a refresh follows after tRP. The mode register
sets burst length 1, so every column command carries its own column. We
chose that over full-page bursts because a burst of any length then ends
without a BURST TERMINATE, and a write port can stop at any word, at the same
cost of one command a cycle.

Address mapping
~~~~~~~~~~~~~~~

The four x16 parts share address and command, and part p holds
``DQ[16p+15:16p]``, so one column of the four parts is one 64-bit word. A
word address ``{buffer, chirp, word}`` maps as follows.

========  =====================  ===================================================
SDRAM     Word address bits      Note
========  =====================  ===================================================
Column    [8:0]                  512 words, one row
Bank      [10:9]                 the four rows of a chirp slot lie in the four banks
Row       {3'b000, [20:11]}      {buffer, chirp}, 640 of the 8,192 rows are used
========  =====================  ===================================================

For example, word 1,000 of chirp 5 in buffer 3 (address 0xC2BE8) is bank 1,
row 389, column 488. The buffers take 16 MB of the 128 MB.

Timing parameters
~~~~~~~~~~~~~~~~~

The figures are assumed from Micron's 256Mb: x4, x8, x16 SDRAM data sheet,
speed grade -7E at CAS latency 3, section Electrical Specifications, AC
Operating Conditions. The controller counts whole cycles of 7.5 ns.

==============  ======================  ======  ===================================
Parameter       Assumed                 Cycles  Use
==============  ======================  ======  ===================================
tCK (CL 3)      7.0 ns minimum          1       the clock runs at 7.5 ns
tAC, tOH        5.4 ns max, 3.0 ns min  --      read capture
tIS, tIH        1.5 ns, 0.8 ns          --      command, address, DQM and data-in
tRCD            15 ns                   2       ACTIVE to READ or WRITE
tRAS            37 ns, 120 us max       6       ACTIVE to PRECHARGE, raised so that
                                                tRAS and tRP cover tRC
tRC             60 ns                   8       ACTIVE to ACTIVE or REFRESH
tRP             15 ns                   2       PRECHARGE to ACTIVE or REFRESH
tWR             14 ns                   2       last WRITE to PRECHARGE
tRFC            66 ns                   9       REFRESH to any command
tMRD            2 tCK                   2       LOAD MODE to any command
tRRD            14 ns                   --      met by one bank at a time
Refresh         8,192 in 64 ms          900     one REFRESH every 6.75 us
                (7.8125 us each)
Power-up        100 us                  26,667  200 us of NOP
==============  ======================  ======  ===================================

Power-up and reset
~~~~~~~~~~~~~~~~~~

After the sdram reset ends, the controller sends NOP until 26,667 cycles
after it, then issues PRECHARGE with A10 set, two REFRESH commands and LOAD
MODE with 0x030 (burst length 1, sequential, CAS latency 3). CKE rises seven
cycles after the reset ends, and DQM stays high until LOAD MODE. The ports
accept nothing before LOAD MODE, about 200.4 us after the reset ends.

A reset of the sdram domain clears every port at once, so no port pops,
accepts, returns a word or reports an END while it is held. The pin registers
take synchronized copies of the reset two cycles later, one copy for the
command pins on the bottom edge and one for each byte lane of DQ and DQM on
the top edge. The pins therefore still change only at clock edges, and up to
two commands already in the last stages reach the parts. The pins then hold
CKE low, COMMAND INHIBIT and DQM high, with DQ released. The whole power-up
sequence runs again after every reset, and a row left open stays open until
the sequence's PRECHARGE, past tRAS max. The contents are not trusted after an
sdram reset (Domain resets).

The forwarded clock keeps running until the parts have clocked that state,
and it stops and starts only with whole pulses. Its DDR output has no reset
and takes ``d_rise`` from the controller's clock enable, through a two-stage
synchronizer on ``sdram_pin``, so the clock is low for whole periods while the
enable is low. Counting sdram cycles from the edge P at which the bottom pin
reset asserts, and from the edge R after which the sdram reset has ended, the
order is as follows.

======================================  =====================================
Step                                    Edge
======================================  =====================================
Command pins take the reset state       P (the top byte lanes P or P + 1)
Clock enable falls                      P + 4
Last rising edge of the forwarded       P + 5 or P + 6, so the parts clock the
clock                                   reset state on at least four edges
                                        (P + 2 to P + 5)
Clock enable rises                      R + 1
Pin reset ends                          R + 2
First rising edge of the clock          R + 3 or R + 4
CKE high at the pins                    R + 7, so the parts see CKE low on at
                                        least three running edges first
======================================  =====================================

The "or" comes from the crossing into ``sdram_pin``. The enable register and
the synchronizer's first stage are 2.81 ns apart on the same PLL, so the
enable is taken at the first ``sdram_pin`` edge when its routed delay and
setup fit in 2.81 ns, and at the next one, 10.3 ns after its launch,
otherwise. We do not rely on either, because the synchronizer makes both safe
and the crossing report bounds the path as any single-bit crossing, under
one ``sdram_pin`` period (Echo generator clock and reset plan, Crossings).
The top byte lanes can take the reset one cycle after the command pins only
when the reset asserts close to a clock edge, because rst_n falls
asynchronously and each copy resolves on its own. Their release is exact,
because rst_n rises on an sdram edge. The unit testbench checks these two
minimums, four idle edges before every stop and three with CKE low after
every start. Its clock crosses at the first edge, so it sees six and four.

Bursts, refresh and port order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While a burst precharges, the controller chooses the next one. A due refresh
takes the next activation slot. Port 3 goes first while it holds an END
token, and otherwise ports are served in the order 0, 1, 3, 2. A burst in
progress is never cut. The refresh timer runs freely once the mode is loaded
and raises a request every 900 cycles, so the longest interval between two
REFRESH commands is 900 cycles plus one burst, about 970 cycles or 7.27 us.

A write port pops tokens as long as its staging buffer (one ``chip_sram_2p``)
had room for three more in the cycle before. DATA words go into the buffer.
A START or END token is held in a register and stops the intake until every
DATA word before it has been given to a burst. A burst is offered when the
words to the end of the row, or the port's burst length if fewer, are
staged, or when fewer are staged and a START or END follows them. No burst
therefore waits for data. START then sets the next address to word 0 of its
slot, and END waits until the PRECHARGE of its last burst has reached the
pins, tWR after the last WRITE, and is reported on ``write_done`` with the
token's data. DATA before the first START goes to address 0, and kind 11 is
dropped.

====  ===============  ============  ==========================================
Port  Staging buffer   Burst length  Reason
====  ===============  ============  ==========================================
0     128 words        64            capture bandwidth
3     32 words         16            keeps the words behind a port 3 END few,
                                     so that its first place in the port order
                                     delays port 0 by at most 48 cycles
====  ===============  ============  ==========================================

A write port is flushed while the write side of its token FIFO is in reset
(port 0 for an adc reset or a core reset as the capture sees it, port 3 for
a core reset), because the buffer of a frame it has not finished is free by
then. While flushed, the port pops nothing, offers no burst, drops a held
START and lets a burst it was already granted finish. Once that burst is
written, it discards the words left in its staging buffer and sets the next
address to 0, so it starts afresh on the next START, as after an sdram reset.
A held END is the exception. Its frame arrived whole, so the port still
writes the words before it and reports it, and the flush takes effect
afterwards. For example, a frame whose END port 0 took just before an adc
reset is still captured.

A read port holds one command, and ``read_command_ready`` is low while it
does. The words come back one a cycle in order, 11 cycles after each READ
leaves the command register, so the first word comes at least 15 cycles
after the command is accepted. A command must not cross a row, because the
column wraps inside the open row.

END report latency
~~~~~~~~~~~~~~~~~~

The frame buffer protocol needs a popped END token to be reported to the
sequencer before a core or adc reset of 64 osc cycles (2.56 us) has ended
(Frame buffer protocol, Resets). Port 3 therefore takes the next burst
whenever it holds an END, and its bound does not depend on the other ports.
We count from the cycle in which the port pops the END to ``write_done``, in
sdram cycles, and then add the crossing into the core domain.

The pieces are these. The held END raises the port's request two cycles
after the pop. The burst that the controller chose just before can be a
64-word write, 69 cycles from its ACTIVE to the next ACTIVE, and a due
refresh takes 9 cycles ahead of it. A port that holds a START or END offers
every word it has staged, so the words before the END leave in at most three
bursts, back to back, because a port asks again three cycles after each
grant and the next choice comes at least eight cycles after it. A burst of n
words takes max(n + 5, 8) cycles from its ACTIVE to the next ACTIVE, and a
write burst right after a read burst of four or more words takes
max(n + 6, 8) (Pins and timing budget). That changes neither bound, because
a 64-word read then costs 68 + 1 cycles, no more than the 64-word write
counted below, and the first burst of each worst case below has one word,
whose tRAS already covers the extra cycle. The
last burst's PRECHARGE comes n + 3 cycles after its ACTIVE (6 at least), and
``write_done`` follows 9 cycles later (6 for the PRECHARGE to reach the
pins, then the burst count, its idle flag and the output register).
The report then crosses into the core domain in at most 135 ns (one sdram
cycle, up to a core phase and five core cycles of the report's
``cdc_fifo``). Only one refresh can fall in either bound, because
refreshes come at least 830 cycles apart.

Port 3 stages at most 31 words. The worst case is 31 words from the last
column of a row, in bursts of 1, 16 and 14 words.

=====================================================  ======
Step, port 3                                           Cycles
=====================================================  ======
END popped to the request                              2
Burst chosen just before, with a refresh ahead of it   78
Bursts of 1 and 16 words, ACTIVE to ACTIVE             29
Last burst of 14 words, ACTIVE to PRECHARGE            17
PRECHARGE to ``write_done``                            9
Total                                                  135
=====================================================  ======

With the crossing, a port 3 END reaches the sequencer within 1,013 + 135 =
1,148 ns of its pop.

Port 0 stages at most 127 words, and it is first in the order except for a
port 3 that holds an END. Its worst case is 127 words from the last column
of a row, in bursts of 1, 64 and 62 words, behind the burst chosen before,
a refresh and port 3's three bursts of an END (48 cycles). A second port 3
END cannot fall in that time, because the speed bridge writes the next
frame's END only after the sequencer has taken the report of the previous
one and a whole frame has been processed.

=====================================================  ======
Step, port 0                                           Cycles
=====================================================  ======
END popped to the request                              2
Burst chosen just before, with a refresh ahead of it   78
Port 3's bursts of 1, 16 and 14 words                  48
Bursts of 1 and 64 words, ACTIVE to ACTIVE             77
Last burst of 62 words, ACTIVE to PRECHARGE            65
PRECHARGE to ``write_done``                            9
Total                                                  279
=====================================================  ======

With the crossing, a port 0 END reaches the sequencer within 2,093 + 135 =
2,228 ns of its pop.

A DOMAIN_RESET therefore outlasts a port 3 report by 1.41 us and a port 0
report by 0.33 us, before the synchronizer cycles that lengthen the reset
as the sequencer sees it. The clock-loss hold lasts at least 10.49 ms.

Pins and timing budget
~~~~~~~~~~~~~~~~~~~~~~

Every pin has its register in the I/O cell (``chip_pad_output`` and
``chip_pad_bidir``), and all of them run on ``clk``. The command leaves the
command register through three aligning stages, which wait for the staged
write word, and a register beside the bottom I/O. Write data, DQ enable and
DQM pass a register beside the top I/O, where every byte lane has its own
enable and mask register. Read data is sampled in the DQ I/O cell on ``clk``,
four cycles after the READ leaves its pad register, and then passes a
register beside the top I/O, so no path crosses the die in one cycle.

The DQ enable is taken from the second aligning stage as well as the third,
so each pad's drive register is set at the edge before the one that loads
the first write word and stays set through the last word of the burst. The
drive register is a fabric flop in the FPGA, which reaches its pad later than
an I/O register, by up to 3.67 ns on the routed run of the I/O budgets (Echo
generator I/O timing budgets, SDRAM). With the whole cycle of lead, the first
word keeps the setup margin of every other write word as long as the enable
reaches its pad within a period plus the I/O register's own clock-to-output
time (7.5 + 0.5 = 8.0 ns, the latter assumed).

Because the I/O cell's input and output registers share one clock, the read
data cannot be sampled on a phase-shifted clock. The forwarded SDRAM clock
takes the phase shift instead. It leaves the bottom bank through a
``chip_ddr_out`` with ``d_rise`` 1 and ``d_fall`` 0, clocked by a PLL output
s = 2.8125 ns after ``clk`` (nine steps of 0.3125 ns).

=========================================  =============  =======
Figure                                     Value          Source
=========================================  =============  =======
``clk`` edge to any SDRAM pin (t_out)      3.0 to 5.0 ns  assumed
Clock against commands, bottom bank        +-0.5 ns       assumed
Clock against DQ and DQM, top bank         +-1.0 ns       assumed
SDRAM DQ pin to FPGA I/O cell (t_back)     0.5 to 1.0 ns  assumed
I/O input register setup and hold          0.5 ns each    assumed
=========================================  =============  =======

============================  ===================================  ==========
Path                          Arithmetic                           Margin
============================  ===================================  ==========
Command setup                 s - 0.5 - 1.5                        0.81 ns
Command hold                  7.5 - s - 0.5 - 0.8                  3.39 ns
Write data and DQM setup      s - 1.0 - 1.5                        0.31 ns
Write data and DQM hold       7.5 - s - 1.0 - 0.8                  2.89 ns
Read data setup               15 - (s + 5.0 + 5.4 + 1.0) - 0.5     0.29 ns
Read data hold                (7.5 + s + 3.0 + 3.0 + 0.5) - 15     1.31 ns
                              - 0.5
READ to WRITE turnaround      5 x 7.5 + 3.0                        4.79 ns
                              - (3 x 7.5 + s + 5.0 + 5.4)
============================  ===================================  ==========

The read rows count from the ``clk`` edge whose SDRAM edge launches the word.
The word is sampled two cycles later. Together the rows allow s from 2.5 to
3.1 ns, and the board must confirm the phase.

The turnaround row counts from the ``clk`` edge that puts the last READ into
its pad register. The parts drive its word until tHZ (5.4 ns, assumed from
the same data sheet section as the timing parameters) after the SDRAM edge
that comes CAS latency cycles after the READ. That edge reaches the parts at
most 3 x 7.5 + s + 5.0 = 30.31 ns after ours, because the clock pins have the
same output delay as any SDRAM pin, so DQ is free at 35.71 ns. The FPGA
drives DQ from t_out min after the edge that sets the drive register, one
cycle before the WRITE's own edge, so a WRITE g cycles after the READ drives
from 7.5 (g - 1) + 3.0 ns. The shortest path through PRECHARGE, tRP, ACTIVE
and tRCD gives g = 5 and 33.0 ns, which is 2.71 ns too early once the enable
leads. The controller therefore holds a WRITE until six cycles after the last
READ (``READ_TO_WRITE``), which gives 40.5 ns and the margin of 4.79 ns.
Only a write burst right after a read burst of four or more words waits. After
a shorter read, tRAS holds its PRECHARGE back far enough, and after a write or
a refresh nothing changes.

Efficiency
~~~~~~~~~~

A write burst of n words takes n + 5 cycles (ACTIVE, tRCD, n WRITEs, tWR,
PRECHARGE, tRP) and a read burst n + 4, with at least 8 cycles for tRC. A
write burst takes one cycle more when it follows a read burst of four or more
words (Pins and timing budget). A refresh takes 9 cycles in 900. A chirp of
2,400 samples is 1,202 words, which the port moves in 19 bursts, 8 in each
of the first two rows and 64, 64 and 50 in the third. Writing it takes 1,297 cycles (92.7 %). The replay
reader fetches the chirp's two header words in a burst of their own, so
reading it takes 20 bursts and 1,284 cycles (93.6 %), as the full-frame run
record measured. That run predates the READ to WRITE turnaround. If every
write burst waited for it, a chirp would take 1,316 cycles to write (91.3 %),
and the echo writes 22 cycles per 16 words.

The turnaround costs at most one cycle per write burst. At the full frame's
467 MB/s (the full-frame run record) the streams write at most about 572,000
bursts a second, 474,000 of capture and 98,000 of echo, so the cost is at
most 0.57 M of the 133.3 M cycles a second. That is 0.43 % of the bus, or
4.6 MB/s of its 1,067 MB/s, and it moves the total below from 69.5 to at most
70.0 Mcycles a second. No full-frame run has measured it yet.

=========================  ===========  ===============  ==============
Stream                     Words/s      Cycles per word  Mcycles/s
=========================  ===========  ===============  ==============
Capture writes, port 0     30.0 M       1,297 / 1,202    32.4
Replay reads, port 1       30.0 M       1,284 / 1,202    32.0
Processing reads, port 2   1.5625 M     68 / 64          1.7
Echo writes, port 3        1.5625 M     21 / 16          2.1
Refresh                    --           9 / 900          1.3
Total                      63.1 M                        69.5 of 133.3
=========================  ===========  ===============  ==============

The rated load therefore takes 52 % of the cycles, an efficiency of 91 %
against the 70 % that the requirements assume, and leaves room for almost
twice the load. At the end of a frame a write port waits for its last burst
before it takes the next token, which costs about 70 cycles a frame. The
capture port waits at most for one burst and one refresh (about 80 cycles,
18 capture words), and the replay port also for one capture burst (about 150
cycles, 34 words).

Verification
~~~~~~~~~~~~

``make check-sdram`` lints the RTL and runs the unit testbench in Verilator.
Its own model of four x16 parts checks every command against the bank state
and the timing table above, setup and hold at the parts, the power-up
sequence, the refresh interval and bus contention. Capture-like token streams
drive port 0 and echo streams port 3, while ports 1 and 2 read finished
buffers. Every word read is compared with what was written, and at every END
report every DATA word of the frame must already be in the parts. The test
runs rated traffic, then each direction saturated, then short echo frames
whose END is popped while the capture writes and both reads keep the
controller busy, then random traffic with three sdram resets in mid-traffic,
each with a token and a read command presented in the first cycle after the
reset. Every port 3 END must reach ``write_done`` within 135 cycles of its
pop, in every phase. ``make check-sdram-planted`` plants eight bugs, one of
them the loss of port 3's priority, and expects the test to fail on each.
``make check-sdram-timing`` places the controller out of context at 178 MHz
on four seeds, with the pad cells' chip bindings standing in for the I/O
registers.

=================================================  ===========================
Result (seed 1 of the testbench)                   Value
=================================================  ===========================
Rated traffic, 200,000 cycles                      no overflow or underflow,
                                                   capture FIFO peak 26 words
Saturated capture writes                           0.903 of cycles carry a word
Saturated replay reads                             0.931 of cycles carry a word
Port 3 END reports under saturated traffic         131, the longest 114 cycles
Longest END report over the whole run              port 0 150 cycles, port 3
                                                   114 cycles
Longest refresh interval                           7.26 us
Forwarded clock shift s                            passes at 2.0, 2.8125, 3.5
                                                   and 4.5 ns, fails at 1.5
                                                   and 5.5 ns
Planted bugs caught                                8 of 8
Out-of-context Fmax, seeds 1 to 4                  191.6, 184.2, 191.4,
                                                   194.9 MHz
Out-of-context size                                638 LUT4, 1,238 FF, 4 EBR
=================================================  ===========================

The simulation rows come from ``make check-sdram`` and ``make
check-sdram-planted`` on commit 0fc0cf4, with port 3's priority and short
bursts, except the clock shift sweep, which was not run again. The
out-of-context rows are from before that change, which adds one term to the
port choice, and ``make check-sdram-timing`` was not run again. The board
delays are not measured, so the phase window and the margins above are only
as good as the assumed figures.

Chip library cells
------------------

The RTL instantiates the cells below and never a primitive. Each cell has a
chip binding in rtl/lib and an FPGA binding in fpga/lib, with the same module
name, ports and parameters, and both meet the cycle behaviour given here
exactly. ``AW`` stands for ``$clog2(DEPTH)``. Unless a cell says otherwise,
every input is sampled at the rising edge of the cell's clock, every output
comes from a register on that edge, and memory contents and read data are
undefined (X in the chip binding) until written.

A clock made by a cell comes with an enable ``clk_en``. Every register on
that clock qualifies its update with ``clk_en``. The chip binding really
gates or divides the clock and ties ``clk_en`` high. The FPGA binding passes
the parent clock and drives ``clk_en``. No clock in either binding comes from
a flop output, so a gated or divided edge falls in the same simulation time
step as the parent edge and before any register on the parent clock has
updated.

Clock gate (chip_icg)
~~~~~~~~~~~~~~~~~~~~~

=========  ===  =============================================
Port       Dir  Function
=========  ===  =============================================
clk_in     in   parent clock
enable     in   registers on ``clk_out`` update at the next edge
clk_out    out  gated clock
clk_en     out  update enable for registers on ``clk_out``
=========  ===  =============================================

A register on ``clk_out`` qualified by ``clk_en`` updates at a rising edge of
``clk_in`` exactly when ``enable`` was high just before that edge. The chip
binding gates through a latch that is open while ``clk_in`` is low.

Clock divider (chip_clock_divider)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameter ``RATIO`` (1 or more).

=========  ===  =============================================
Port       Dir  Function
=========  ===  =============================================
clk_in     in   parent clock
rst_n      in   asynchronous reset
clk_out    out  divided clock
clk_en     out  update enable for registers on ``clk_out``
strobe     out  phase strobe, a register on ``clk_in``
=========  ===  =============================================

``strobe`` is low in reset and high for one ``clk_in`` cycle in every RATIO,
first in the cycle that begins at the first rising edge with ``rst_n`` high.
A register on ``clk_out`` qualified by ``clk_en`` updates at the rising edge
of ``clk_in`` that ends a strobe cycle. The chip binding gates the parent
clock with a copy of ``strobe`` held in a latch that is open while ``clk_in``
is low. A port between a divided and an undivided block carries ``strobe``,
so the undivided side knows at which edges the divided side samples its
inputs and changes its outputs.

Single-port SRAM (chip_sram_1p)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameters ``WIDTH`` and ``DEPTH``.

==============  ===  ========================================
Port            Dir  Function
==============  ===  ========================================
clk             in   clock
enable          in   access in this cycle
write           in   the access is a write (else a read)
address         in   ``[AW-1:0]``
write_data      in   ``[WIDTH-1:0]``
read_data       out  ``[WIDTH-1:0]``
==============  ===  ========================================

A read returns the word one cycle later and ``read_data`` holds until the
next read. A write does not change ``read_data``.

Two-port SRAMs (chip_sram_2p, chip_sram_2p_dual_clock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameters ``WIDTH`` and ``DEPTH``. chip_sram_2p has one port ``clk``.
chip_sram_2p_dual_clock has ``write_clk`` for the write port and ``read_clk``
for the read port.

==============  ===  ========================================
Port            Dir  Function
==============  ===  ========================================
write_enable    in   write ``write_data`` at ``write_address``
write_address   in   ``[AW-1:0]``
write_data      in   ``[WIDTH-1:0]``
read_enable     in   read at ``read_address``
read_address    in   ``[AW-1:0]``
read_data       out  ``[WIDTH-1:0]``, one cycle after the read, held
                     until the next read
==============  ===  ========================================

A read of the word being written at the same edge is a design error. The
chip binding asserts on it and returns X for that read.

The FPGA bindings of the three SRAMs tile block RAMs, writing through one
port and reading through the other. They use the shape that needs the fewest
blocks, PDPW16KD at 512 x 36 or DP16KD at 16K x 1 to 1K x 18, the PDPW16KD on
a tie. Rows of blocks are selected by the upper address bits, with the read
row registered. For example a 5,000 x 20 SRAM takes nine DP16KD at 2K x 9.

Delay memory (chip_delay_memory)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameters ``LANES`` (8), ``DEPTH`` (2,048, a multiple of 4) and ``WIDTH``
(28, at most 36).

==============  ===  ==================================================
Port            Dir  Function
==============  ===  ==================================================
clk             in   write clock
write_enable    in   write ``write_data`` at ``write_address``
write_address   in   ``[AW-1:0]``
write_data      in   ``[WIDTH-1:0]``
read_address    in   ``[LANES-1:0][AW-1:0]``, one address a lane
read_data       out  ``[LANES-1:0][3:0][WIDTH-1:0]``
read_clk        in   ``[LANES-1:0]``, lane l's read clock, ``clk`` or a
                     clock gated from it
read_clk_en     in   ``[LANES-1:0]``, the ``clk_en`` of ``read_clk[l]``
==============  ===  ==================================================

Lane l reads at every edge of ``read_clk[l]`` with ``read_clk_en[l]`` high.
One such edge after ``read_address[l]`` is presented, ``read_data[l][k]``
holds the word at ``read_address[l] - 1 + k`` (mod DEPTH) for k = 0 to 3, so
``read_data[l][0]`` is the lowest address, and it holds until lane l's next
read. A read clock must be ``clk`` itself or a chip_icg output on ``clk``, so
its edges are edges of ``clk``. A read of a word written at the same edge is
a design error and reads X in the chip binding. The FPGA binding gives each
lane its own replica of four 512 x 36 PDPW16KD, bank b holding the words
whose address is b mod 4, with ``read_clk_en[l]`` on their read clock
enables. The bank addresses and the rotation of the bank outputs into tap
order cost logic outside the block RAMs (1,844 LUT4 and 144 CCU2C for eight
lanes in yosys synth_ecp5).

Quarter-wave ROM (quarter_sine_rom)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  ===  ==================================================
Port            Dir  Function
==============  ===  ==================================================
clk             in   clock
read_enable     in   both ports read at this edge
address_a       in   ``[9:0]``
data_a          out  ``[17:0]``, ``QUARTER_SINE[address_a]`` one cycle later
address_b       in   ``[9:0]``
data_b          out  ``[17:0]``, ``QUARTER_SINE[address_b]`` one cycle later
==============  ===  ==================================================

Both outputs hold while ``read_enable`` is low, so the ROM can sit on a
gated clock with ``read_enable`` tied to that clock's ``clk_en``. The table
comes from the package ``echo_tables_pkg``. The FPGA binding is an
inferred ROM that yosys places in one DP16KD.

Synchronizer (chip_sync)
~~~~~~~~~~~~~~~~~~~~~~~~

Parameters ``WIDTH`` (1), ``STAGES`` (2) and ``RESET_VALUE`` (0).

=========  ===  =============================================
Port       Dir  Function
=========  ===  =============================================
clk        in   destination clock
rst_n      in   asynchronous reset to RESET_VALUE
d          in   ``[WIDTH-1:0]``, asynchronous
q          out  ``[WIDTH-1:0]``
=========  ===  =============================================

``q`` shows the value that ``d`` had before a rising edge STAGES edges later.
Each bit is synchronized on its own, so a multi-bit ``d`` must change one bit
at a time (a Gray code) or be held stable. A reset synchronizer is a
chip_sync with ``d`` tied high.

PLL (chip_pll)
~~~~~~~~~~~~~~

Parameters ``REFERENCE_DIVIDER``, ``FEEDBACK_DIVIDER``, ``OUTPUT_DIVIDER_0``
to ``OUTPUT_DIVIDER_3`` (1 to 128), ``OUTPUT_PHASE_1`` to ``OUTPUT_PHASE_3``
(in eighths of a VCO period) and ``LOCK_TIME_NS``.

=========  ===  ==================================================
Port       Dir  Function
=========  ===  ==================================================
clk_in     in   reference clock
rst_n      in   asynchronous reset, outputs stop and ``lock`` falls
clk_out    out  ``[3:0]`` output clocks
lock       out  outputs are locked to ``clk_in``
=========  ===  ==================================================

Output 0 is the feedback output. It runs at ``f_in x FEEDBACK_DIVIDER /
REFERENCE_DIVIDER``, and the VCO at ``OUTPUT_DIVIDER_0`` times that. Output k
runs at the VCO frequency divided by ``OUTPUT_DIVIDER_k`` and lags output 0
by ``OUTPUT_PHASE_k / 8`` VCO periods. An output is high for the first half of
its period (rounded to the simulation precision). The configurations in use
are:

==============  =======  ====  ====  ================================  ========
PLL             Input    Ref.  Fb.   Outputs (divider, phase)          VCO
==============  =======  ====  ====  ================================  ========
PLL_ADC         210 MHz  7     2     60 MHz (7), 60 MHz at 90 deg      420 MHz
                                     (7, 14)
PLL_SYS         25 MHz   1     2     50 MHz (8), 133.3 MHz (3),        400 MHz
                                     133.3 MHz shifted (3, phase)
PLL_FALLBACK    25 MHz   5     12    60 MHz (10), 60 MHz at 90 deg     600 MHz
                                     (10, 20)
==============  =======  ====  ====  ================================  ========

Both bindings simulate the PLL the same way, so their output edges fall at
the same times. Every reference period is measured between rising edges. Once
8 periods in a row agree to within 1/64 and ``LOCK_TIME_NS`` has passed since
the first of them, the outputs start at a rising reference edge and ``lock``
rises. The output edges are placed from the latest measured period and the
divider ratios, and they are re-aligned to a rising reference edge once in
every common period of the outputs, which is
``REFERENCE_DIVIDER x lcm(FEEDBACK_DIVIDER x OUTPUT_DIVIDER_0, OUTPUT_DIVIDER_1,
OUTPUT_DIVIDER_2, OUTPUT_DIVIDER_3) / (FEEDBACK_DIVIDER x OUTPUT_DIVIDER_0)``
reference periods. Output 0 rises together with the reference at each
re-alignment.

``lock`` changes only at a rising reference edge or in reset, as the ECP5
lock output, which is registered by the PLL's input clock, does. While the
reference is stopped ``lock`` keeps its last value. At the first edge after
it returns the measured period is the whole gap, so ``lock`` falls there and
the lock time runs again. A period that differs from the one before by more
than 1/64 also drops ``lock``. The outputs run on at the last period, as a
free-running VCO would, until the model locks again, and stop only in reset.

``LOCK_TIME_NS`` defaults to the macro ``PLL_LOCK_TIME_NS``, which is 10,000
(10 us) unless the build defines it. CI uses 10 us so that every test starts
and relocks quickly. The ECP5 and ECP5-5G Family Data Sheet gives a lock time
of 15 ms in its sysCLOCK PLL timing table. That figure is assumed here,
because it could not be read again from a stored copy of the data sheet
while this was written, and must be checked. ``make check-tb-datasheet-lock``
builds the chip build with ``PLL_LOCK_TIME_NS`` at 15,000,000 and runs the
loss_recovery test, outside CI.

Clock mux (chip_clock_mux)
~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ===  =============================================
Port       Dir  Function
=========  ===  =============================================
clk_0      in   clock chosen while ``select`` is low
clk_1      in   clock chosen while ``select`` is high
select     in   asynchronous
immediate  in   asynchronous, switch at once (see below)
clk_out    out  selected clock
=========  ===  =============================================

While ``immediate`` is low the mux is glitch-free. Each input has an enable
that changes only at a falling edge of its own clock. After ``select``
changes, the enable of the old clock falls at its next falling edge, and the
enable of the new clock rises at the first falling edge of the new clock
after that. ``clk_out`` therefore stays low in between and the new clock
comes through after a whole low phase of its own, so no pulse is shorter
than a high phase of either input and no period is shorter than the faster
input's. ``select`` must not change at a clock edge. A switch completes only
if both clocks run: a clock that has stopped makes no falling edge, so its
enable never closes, and ``clk_out`` stays low (high, if the clock stopped
high) for as long as it is stopped.

While ``immediate`` is high, ``clk_out`` is the clock that ``select`` names,
switched at once, so a clock that has stopped can be left. A pulse can be
cut short, or a short one made, at the moment ``select`` or ``immediate``
changes, so we change them only while every register on ``clk_out`` is held
in reset. ``immediate`` may fall only after ``select`` has been steady
through two falling edges of each clock with both running, and ``clk_out``
then does not move when it falls.

The chip binding takes each enable through a pair of latches, open in the
high and in the low phase, and ``immediate`` holds both enable latches open
on ``select`` itself. The FPGA binding is a DCSC in mode ``NEG`` (falling
edge, latched low) with ``select`` on both ``SEL`` inputs and ``immediate``
on ``MODESEL``.

The mode follows the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage
Guide, section Dynamic Clock Select (DCSC). With ``MODESEL`` low the DCSC
switches glitch-free in the way ``DCSMODE`` sets, and with ``MODESEL`` high
it is a plain mux on ``SEL``. A glitch-free switch closes the old clock's
gate at an edge of the old clock, so it cannot leave a clock that has
stopped, and a PLL whose reference has gone may stop its output or run it
on unlocked. We therefore leave PLL_ADC with ``MODESEL`` high in both cases,
which does not depend on which case it is and costs nothing, because the dac
domain is in reset, and we use the glitch-free mode only when both clocks
are known to run. The DCSC model in fpga/sim implements this reading, and
the directed test checks it with a stopped clock and a wandering one. The
guide's text could not be read again from a stored copy while this was
written, so the reading of ``MODESEL`` is assumed and must be checked
against the guide and on the board.

LVDS receiver (chip_lvds_rx7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameter ``LANES``.

==============  ===  ==================================================
Port            Dir  Function
==============  ===  ==================================================
bit_clk         in   ADC bit clock (DCO), one bit on each edge
frame_in        in   ADC frame clock (FCO), received like a data lane
data_in         in   ``[LANES-1:0]`` data lanes
rst_n           in   asynchronous reset of the divider
stop            in   stops the edge clock low
align           in   one ``clk_out`` cycle long, slips the word boundary
clk_out         out  divided clock, bit clock / 3.5
frame_word      out  ``[6:0]`` FCO word
data_word       out  ``[LANES-1:0][6:0]`` data words
==============  ===  ==================================================

Every lane is sampled at every edge of ``bit_clk``, rising and falling.
``clk_out`` rises at every seventh edge and stays high for four of the seven
half periods. At each rising edge of ``clk_out`` the words change to the seven
bits sampled at the seven ``bit_clk`` edges before it, with bit 6 the earliest.
The bit sampled at the edge where ``clk_out`` rises belongs to the next word.
A register on ``clk_out`` therefore holds a word whose last bit arrived one
``clk_out`` period earlier.

``align`` is sampled at the falling edge of ``clk_out``. When it is high, that
``clk_out`` cycle is stretched by one ``bit_clk`` period, so every later word
boundary moves two bits later. Seven pulses visit every boundary. This is the
word alignment of the ECP5 7:1 receiver, whose ALIGNWD slips the divided clock
by one edge-clock period. While ``rst_n`` is low, ``clk_out`` is low and the
words are zero. ``clk_out`` first rises at the first ``bit_clk`` edge after
``rst_n`` rises.

Everything above runs on the edge clock, which is ``bit_clk`` passed through
a stop gate. ``stop`` is taken only while ``bit_clk`` is low, so the last
edge-clock pulse before a stop and the first after a start are whole. While
the edge clock is stopped nothing is sampled and ``clk_out`` keeps the level
it had, even when ``rst_n`` falls or rises meanwhile, because its level is
only updated by edge-clock edges. A reset made with the edge clock stopped
takes effect on the words at once and on ``clk_out`` at the start. From the
first edge after the start ``clk_out`` is high for four half periods and then
runs as above, so it never shows a short pulse, but a ``clk_out`` that was
held high makes one long cycle. The word boundary after such a restart is
new, and the user aligns again. The restart order that ``clock_reset`` uses
is in the clock and reset plan (Echo generator clock and reset plan, ADC
receiver restart).

The FPGA binding is an ECLKSYNCB with ``stop`` on STOP, a CLKDIVF with
``DIV = "3.5"`` and one IDDR71B a lane, with ``align`` on both ALIGNWD inputs.

DDR output (chip_ddr_out)
~~~~~~~~~~~~~~~~~~~~~~~~~

Parameter ``WIDTH`` (1).

=========  ===  =============================================
Port       Dir  Function
=========  ===  =============================================
clk        in   clock
rst_n      in   asynchronous reset, ``q`` low
d_rise     in   ``[WIDTH-1:0]``
d_fall     in   ``[WIDTH-1:0]``
q          out  ``[WIDTH-1:0]``, to the pad
=========  ===  =============================================

The values presented at a rising edge of ``clk`` appear on ``q``,
``d_rise`` during the high phase after that edge and ``d_fall`` during the
low phase after it. The FPGA binding is one ODDRX1F a bit, and ``q`` must go
straight to a top-level port (LVDS is set by the constraints).

I/O pads (chip_pad_input, chip_pad_output, chip_pad_bidir)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Parameters ``WIDTH`` (1) and, for the output and bidirectional pads,
``RESET_VALUE`` (0). Each register sits in the I/O cell of its pin, and the
``pad`` ports go straight to top-level ports. The input pad's
``FALLING_EDGE`` (0) makes it sample on the falling edge of ``clk``, for a
flag that must be seen half a cycle sooner (TXE#, the interface's Host
protocol). The FPGA binding then uses the I/O cell's input register with the
I/O logic's clock inversion. ``ZERO_HOLD`` (0), on the input and
bidirectional pads, puts the pin's fixed input delay in front of the input
register, so that an input launched by the edge that clocks the register
needs no hold at the pin. It trades setup for hold and does not change what
``q`` holds. The FPGA binding uses a DELAYG in its SCLK_ZEROHOLD mode, which
nextpnr packs into the I/O logic with the register.

================  ===  ==============  ========================================
Port              Dir  Cells           Function
================  ===  ==============  ========================================
clk               in   all             clock of the I/O registers
rst_n             in   output, bidir   asynchronous reset of the output
                                       registers
d                 in   output, bidir   ``[WIDTH-1:0]``, on the pin from the
                                       next edge
output_enable     in   bidir           drive the pin from the next edge
q                 out  input, bidir    ``[WIDTH-1:0]``, the pin as sampled at
                                       the last edge
pad               out  all             ``[WIDTH-1:0]``, the pin (inout on the
                                       bidirectional pad)
================  ===  ==============  ========================================

In reset an output pin shows RESET_VALUE, a bidirectional pin is not driven
and its ``q`` is zero, because the I/O logic has one reset line for all the
registers of a pin. The input pad has no reset. The FPGA binding uses
IFS1P3DX, OFS1P3DX or OFS1P3BX in the I/O logic, with IB, OB or BB buffers.
nextpnr packs the data registers into the I/O cell but has no place there for
the output enable register, which stays in the fabric. It needs a LOCATE for
every pin with a register in its I/O cell.

Frames, capture and replay
--------------------------

Trigger and frames
~~~~~~~~~~~~~~~~~~

The radar's chirp trigger is sampled by the adc domain and, separately, by the
dac domain, each through a two-stage synchronizer. The trigger pin
(chirp_trigger) must stay high for at least 20 ns and low for at least 20 ns
between pulses, so that the synchronizers of both domains see every rise. A
trigger is a rising edge of the synchronized signal, and it occurs at the
cycle (timestamp) in which the edge is seen. A frame begins at the first
trigger after at least FRAME_GAP samples without one. After any reset of the
domain the count of samples without a trigger starts from zero, so a frame
already under way is never joined halfway.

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
                  The frame is aborted and INCOMPLETE_FRAMES counts it. A
                  frame already aborted by an early trigger is not counted
                  again.
Extra trigger     A trigger after C chirps and before the next gap, even
                  one inside the last chirp's window. It is counted in
                  EXTRA_TRIGGERS and ignored.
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

Counting cycles
~~~~~~~~~~~~~~~

Each domain counts in its own cycles, and the rules above are exact in them.
Take ``quiet(t)`` as the number of cycles without a trigger between the last
trigger (or the first cycle after the domain's reset) and cycle t, t itself
excluded. A trigger in cycle t starts a frame when ``quiet(t) >= FRAME_GAP``.
The frame's gap is reached in the first cycle without a trigger in which
``quiet(t) + 1 >= FRAME_GAP``, so a trigger in the next cycle already starts a
new frame. With a trigger in cycle t and the previous chirp's trigger in cycle
p, the trigger is early when ``t - p < CAPTURE_OFFSET + N``. For example, with
N = 20 and CAPTURE_OFFSET = 5, a chirp triggered in cycle 100 takes the
samples of cycles 105 to 124, and its successor may come in cycle 125 at the
earliest. After an early trigger the frame takes no further triggers, and
none of them counts, until the next frame start. Each setting arrives a few
cycles after it is written (see Settings below), and a domain detects no frame
until the settings have arrived once after its reset. The frame rules and
their counters run whether or not the frame is being captured.

FRAME_GAP should exceed CAPTURE_OFFSET + N. With a smaller setting, a frame
with all its C chirps lasts until its gap has passed and its last window has
ended. A trigger that follows a full gap but comes while
``t - p < CAPTURE_OFFSET + N``, with p the last chirp's trigger, is then an
extra trigger, not a frame start, and the gap starts again from it.

In the adc domain the synchronized trigger passes one more register, beside
the register that assembles the sample, so a trigger and the sample that were
on the unit's inputs in the same cycle (the chip_sync output and the
receiver's words) share a cycle and a timestamp. The trigger pin therefore
reaches the capture three adc cycles after the cycle in which it rises. The
dac domain uses the synchronizer output directly, two cycles after the rise.

Word alignment
~~~~~~~~~~~~~~

In two-lane mode each sample arrives as seven bits on each of two lanes,
lane 0 with the odd bits 13, 11 to 1 and lane 1 with the even bits 12, 10 to
0, most significant first, so bit 6 of lane 0's word is sample bit 13 and
bit 0 of lane 1's word is sample bit 0. Lanes 0 and 1 carry I, lanes 2 and 3
carry Q. The frame clock is received as a fifth lane and reads 1111000 when
the word boundary is right. While it reads anything else, the capture pulses
``align`` once every 16 cycles, which slips every lane's boundary by two bits,
and it reports ``aligned`` once the frame word has read 1111000 for 16 cycles
in a row. A mismatch clears ``aligned`` at once. A frame is captured only if
it starts while ``aligned`` is high, and a loss of alignment during the frame
aborts it.

Capture tokens
~~~~~~~~~~~~~~

The capture writes one token a cycle at most. A chirp's START and two header
words always leave before its first sample word, and the last word of a chirp
always leaves before the next chirp's START. Between them, sample words wait
in a buffer of four words. A chirp that is accepted while the previous
chirp's header tokens are still waiting, or a sample word that finds the
buffer full, aborts the frame and pulses ``capture_overrun``. A header whose
last token leaves in the cycle in which the next chirp is accepted is no
longer waiting. The buffer fills
only when the capture FIFO is full or when chirps follow each other faster
than the tokens can leave, which takes chirps closer than ``3 + ceil(N / 2)``
cycles apart. A frame of five or more such chirps always overruns, and a
shorter one may be captured.

An aborted frame takes no further chirp or sample. A chirp whose START has
already left still sends both header words and the sample words waiting in
the buffer, while the waiting words of a chirp whose START has not left are
dropped. The END token then follows, with the abort bit set and the number of
START tokens written as chirps written, so every START of an aborted frame is
followed by both of its header words. For example, with N = 1 and triggers
two cycles apart, chirp 1 comes while chirp 0's header is leaving, and the
frame sends chirp 0's START, its two header words and its sample word, then
END. A frame that starts before the previous frame's END has left is not
captured and adds nothing to that frame.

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
cycle, REPLAY_LATENCY plus a fixed lead after the trigger (the DAC side
subsection gives the exact count). A queued trigger is matched only once
the chirp before it has left the FIFO. It matches the chirp at the head of
the FIFO when the two offsets differ by less than half the stored samples per
chirp. The matched chirp's N samples are emitted from the due cycle on, one a
cycle. A chirp being emitted always finishes, and an unmatched trigger that
falls inside it does not cut it. When trigger jitter brings a trigger's due
cycle onto or before the last sample of the chirp matched before it, the
earlier chirp plays in full and the later trigger is treated as a missed one
(see DAC side below).

================  ===============================================================
Case              Rule
================  ===============================================================
Match             The chirp is emitted in full.
Head is earlier   A trigger was missed. The DAC side emits zero for this
                  trigger and drops every chirp up to the first one whose
                  offset exceeds this trigger's offset by at least half the
                  stored samples per chirp, so the next trigger finds its own
                  chirp at the head. It asks the SDRAM side to skip fetching
                  the dropped chirps.
Head is later     An extra trigger. It emits zero and leaves the FIFO alone.
Frame gap         FRAME_GAP passes with chirps of the current frame left. The
                  DAC side drops them and ends the frame, and tells the SDRAM
                  side, which stops fetching the frame and asks for its next
                  buffer.
================  ===============================================================

Before the first echo, during a clock loss and for every unmatched trigger
the DAC outputs zero, which is mid-scale because the DAC is set to two's
complement over its SPI.

Settings
~~~~~~~~

The capture and the DAC side each take their settings from the core domain
through their own ``cdc_handshake``. The core side offers a new copy of every
setting as soon as the previous copy has been taken, so a register write
reaches the adc or dac domain within two handshake round trips, well under
1 us. From then on it takes effect as follows.

==================  ==========================================================
Setting             Takes effect
==================  ==========================================================
SAMPLES_PER_CHIRP   at the next capture frame start
CHIRPS_PER_FRAME    at the next capture frame start
CAPTURE_OFFSET      at the next capture frame start
FRAME_GAP           at once, in both domains, for every gap comparison
CONTROL[0]          at the next capture frame start; a frame under way is
                    completed
REPLAY_LATENCY      at the next replay frame start
CONTROL[2]          at the next replay frame start (see below)
==================  ==========================================================

A replay frame that starts with CONTROL[2] low outputs zero throughout, but it
takes its echo and decides its triggers as an enabled frame would, so the
first frame after the replay is enabled again plays a fresh echo. Its chirps
still occupy their output cycles for the overlap rule. Its triggers are not
counted as skipped, except those that find the trigger queue full, and its
frame number is not reported and FRAMES_REPLAYED does not count it.

Replay reader
~~~~~~~~~~~~~

The reader asks for a buffer after its reset, after a reset of the dac side,
and once the current frame's last chirp has been fetched or the DAC side has
ended the frame. It asks only when every word of the current frame has been
written and the frame before it has left the replay FIFO, so the FIFO never
holds more than two frames and the DAC side is at most one frame behind. An
ask gives the previous buffer back, because the reader never reads a buffer
again after it has moved on. After a "none" answer it asks again 256 sdram
cycles later.

For a granted frame it writes a FRAME token and then reads each chirp. It
reads the two header words, writes a HEADER token, and reads the samples in
runs of at most 64 words that never cross a 512-word row. It issues a run only
when ``write_free`` minus the words asked for and not yet written exceeds the
run by two, so the FIFO always has room for read data, which cannot wait.
Every token leaves the reader from a register.

The DAC side sends two kinds of request through the skip crossing, a
``cdc_handshake #(36)``. Both name the frame by its sequence number, and the
reader ignores a request for any frame but the one it is reading.

=======  ====================================================================
Bits     Field
=======  ====================================================================
[1:0]    01 skip, 10 end
[3:2]    sequence number of the frame
[35:4]   offset of the trigger (skip only)
=======  ====================================================================

After a skip with offset o the reader fetches no chirp whose captured offset
c has ``2 (c - o) < N``. The chirp being read when the request arrives is cut
short if it is one of them, and the words already in flight still reach the
FIFO. After an end it stops the frame in the same way and asks for its next
buffer. The requests only save fetches. The DAC side drops the same chirps
from the stream whether or not the reader has heard of them, so the replayed
samples never depend on when a request arrives. The FIFO is never flushed,
which leaves no window in which stale words could reach the DAC.

DAC side
~~~~~~~~

Every trigger of a frame, the frame start included, is queued with its offset
``t - t_0`` and its due cycle ``t + REPLAY_LATENCY + 10``, where t is the cycle
in which the edge is seen. Up to 32 triggers can wait, counted at the start
of the cycle. A trigger that finds 32 waiting gets zero and counts as
skipped, even in a frame without an echo or with the replay disabled. The ten
cycles give the stream time to present the chirp before it is due. They are
part of the fixed pipeline below.

The stream side takes one decision a cycle, always for the trigger at the
front of the queue and from the cycle after the trigger is seen at the
earliest. It decides only after the previous chirp's last word has been taken
from the FIFO into the 16-sample output queue, or that chirp has run dry,
and while fewer than two matched chirps wait for their due cycle.

* At a frame's first trigger the frame takes the echo whose FRAME token is at
  the head of the stream, and reports its number in REPLAY_FRAME and a pulse
  for FRAMES_REPLAYED. Taking the echo costs a cycle, and the trigger is
  decided in the next. The frame takes an echo only if a FRAME token is at
  the head while its first trigger is at the front, up to four cycles before
  its due cycle. Until then the trigger waits for it.
  Otherwise the frame has no echo, its triggers get
  zero without being counted, and a FRAME token that comes later stays at
  the head for the next frame.
* A trigger is matched with the HEADER at the head when
  ``2 |o - c| < N``, its due cycle is at least four cycles away, and it falls
  after the last sample of the chirp matched before it, in this frame or an
  earlier one. The chirp's N samples then go out from the due cycle on.
* When the head's offset is later (``2 (c - o) >= N``) the trigger gets zero
  and the stream is left alone.
* In every other case (head earlier, or a match that is too late or would
  overlap the chirp before) the trigger gets zero, the DAC side drops every
  chirp of the frame with ``2 (c - o) < N`` at one token a cycle, and it sends
  a skip request with offset o.
* When the frame has no chirps left, because its last chirp has gone or the
  next FRAME token is at the head, the trigger gets zero.
* When the stream is empty, the trigger waits until four cycles before its due
  cycle and then gets zero.

A frame whose first trigger finds the queue full has no echo either. Its
other triggers get zero without being counted, and a FRAME token at the head
is left for the next frame.

A frame's echo is closed when the frame's gap has passed and all its triggers
have been decided, or when a trigger of a later frame comes to the front.
If chirps are left, the DAC side sends an end request and drops the stream up
to the next FRAME token. While it drops, the next frame's first trigger still
waits only until four cycles before its due cycle. SKIPPED_CHIRPS counts the
triggers that find the queue full and every other trigger that gets zero in a
frame with an echo and the replay enabled. Two such triggers in one cycle
count twice.

The decisions take the cycles below, which set how long triggers wait. A
matched chirp stops waiting for its due cycle in that cycle, so a decision
held up by two waiting chirps comes one cycle after the first one's due cycle.

=================================  ==============================================
Step                               Cycles
=================================  ==============================================
Taking the echo at a FRAME token   1, before the first trigger's decision
Any decision                       1
A matched chirp's words            ceil(N / 2), one a cycle while the output
                                   queue holds at most 14 samples
A drop after a decision            1 for every token of the dropped chirps,
                                   then 1 to see the token that stays
Closing an echo                    1, and 1 more with chirps left
=================================  ==============================================

For example, take chirps of N = 4 every 20 cycles, REPLAY_LATENCY 800 and a
frame whose triggers are seen in cycles 100, 120, 140 and so on. The echo is
taken in cycle 101 and the first two triggers are matched in cycles 102 and
121. The third must wait for the first chirp's due cycle (910), so it is
decided in cycle 911. By then the triggers from 140 to 760 fill the 32
places, and the seven from 780 to 900 get zero and count as skipped.

The outcome is exactly that of the rules as long as every chirp reaches the
head of the stream four cycles before it is due. Dropped chirps cost one
cycle a token, so after one missed trigger the chirp for the next trigger is
at the head after about N + 2 cycles, which is always in time for triggers
that the capture would accept. The reader is expected to hand over a new
frame's first chirp within about 1,000 cycles of the DAC side ending the
previous one (512 tokens to drop, the grant round trip and the first reads),
an estimate that has not been measured. A trigger whose chirp is late gets
zero and counts as skipped. The bit-exact model takes the stream to be in
time in this sense. It also takes every dropped chirp to be in the FIFO whole
and the rest of a closed echo to be gone, so its count of waiting triggers
can differ from the hardware's just after a drop.

A chirp runs dry when one of its samples is due but is not at the head of the
output queue. The DAC side pulses ``stream_underrun``, once for the chirp,
and sends zero from that sample to the chirp's end. Nothing of the chirp is
owed afterwards. If the stream side is still taking the chirp's words, it
stops in that cycle and goes back to deciding triggers. A DATA token at the
head of the stream is dropped, one a cycle, before any decision is taken, so
the rest of the chirp's words are dropped as they arrive and never played,
and while the stream is empty the next trigger is decided as for any empty
stream. A chirp whose words stop early, because the reader dropped its frame
at a core reset, plays the samples that came and runs dry after the last of
them. A later chirp's samples may already wait in the output queue behind
them, and they stay there for their own chirp. For example, a 300-sample
chirp whose words stop after sample 119 plays samples 0 to 119, counts one
underrun and sends 180 zeros. Each later trigger of its frame gets zero and
counts as skipped, at the latest four cycles before its due cycle, and the
next frame plays its own echo from its due cycle.

After a reset of the dac domain the outputs are zero at once, the queue and
the stream state are empty, and the replay FIFO is reset as one unit. The
first frame start needs a full FRAME_GAP after the reset ends.

An sdram reset also resets the replay FIFO, but the dac domain keeps running.
The DAC side sees the reset through a synchronizer and then drops the frame
being replayed: the chirps waiting for their due cycle and the one being
emitted stop, the output is zero, and no end request is sent because the
reader starts again anyway. The frame's remaining triggers get zero without
being counted as skipped. Frame detection is untouched, so the next frame
start takes the first FRAME token that the reader writes after the reset.

Fixed latency
~~~~~~~~~~~~~

The trigger-to-DAC latency is REPLAY_LATENCY plus the fixed DAC pipeline,
both counted in the dac domain. No FIFO, synchronizer or SDRAM latency lies
on that path. When the edge is seen in dac cycle t, the first sample of its
chirp is on ``dac_data`` in cycle ``t + REPLAY_LATENCY + 12``, I during the
high phase and Q during the low phase. The twelve cycles are:

======  ====================================================================
Cycles  Stage
======  ====================================================================
10      from the trigger to its due cycle, the stream's lead (see above)
1       the output register, loaded in the due cycle
1       chip_ddr_out, which takes the register at the next rising edge
======  ====================================================================

From the pin, the synchronizer adds two cycles, and one more when the edge
arrives too close to a clock edge to be caught by it, so the pin-to-pin delay
is ``REPLAY_LATENCY + 14`` dac cycles with one cycle of uncertainty.

The forwarded DAC clock is the dac_90 clock driven through its own
chip_ddr_out with 1 on the rising and 0 on the falling edge, so it matches the
data's output path and its rising edge lies in the middle of the I half of
each cycle. Its chip_ddr_out is never reset, so the DAC stays clocked through
a dac reset.

Frame buffer protocol
---------------------

The frame sequencer in the core domain owns the five buffers. At any time a
buffer has exactly one holder: the sequencer, the capture, the speed bridge
or the replay reader. A holder in another domain gets its buffer through a
grant and hands it back through a report, and the sequencer changes its
table for at most one event a cycle.

Buffer states
~~~~~~~~~~~~~

======  ==========  ===========================================================
Buffer  State       Holder, and what ends the state
======  ==========  ===========================================================
input   free        the sequencer, until it grants the buffer to the capture
input   capture     the capture, until port 0 reports the frame's END token
input   captured    the sequencer, until the frame is processed
input   processing  the speed bridge, until port 3 reports the echo's END token
echo    free        the sequencer, until processing starts into it
echo    writing     the speed bridge, until port 3 reports its END token
echo    complete    the sequencer, or the replay reader from a grant to its
                    next ask
======  ==========  ===========================================================

Normal operation
~~~~~~~~~~~~~~~~

The sequencer offers the lowest free input buffer to the capture while
capture is enabled and no capture grant is open. The capture ends every
grant with exactly one END token, with the abort bit set for a frame it gave
up, so port 0 has at most one report outstanding and its report crossing
never overruns. A complete frame takes the next frame number when port 0
reports it. The number is 16 bits wide, only the board reset and a loss of
PLL_SYS lock clear it, and an aborted frame takes none. The first complete
frame after either takes number 0.

While processing is enabled and the bridge is idle, the sequencer starts
the oldest captured frame (by frame number, modulo 2^16) into the lowest
free echo buffer, and the echo carries the frame's number. When port 3
reports the echo's END token, the echo becomes the newest complete echo,
its input buffer is freed, and the previous newest echo is freed unless
the replay reader holds it. Only the newest echo and the one that the
reader holds are ever complete, so processing never waits for an echo
buffer.

An ask from the replay reader first releases the buffer that the reader
held, which is freed unless it is still the newest, and is then answered
with the newest complete echo, or with "none" when there is none or replay
is disabled. The ask is the release, so the reader asks only when it will
read nothing more from its buffer: every word of its last chirp has come
back from port 1. A skip request from the DAC side moves the reader forward
within its frame and never back.

Events that meet in one cycle are taken in this order: an sdram reset, an
echo report, a capture report, the end of an adc reset, a replay ask, the
start of processing and a capture grant. For example, when an echo report
and an ask arrive in the same cycle, the ask is answered with that echo. An
echo reported one cycle after the ask waits for the next ask.

Resets
~~~~~~

The units in other domains see a reset through their synchronizers within
a few cycles, long before it ends, and act on it before any transfer
crosses again.

=====  ======================================================================
Reset  Protocol action
=====  ======================================================================
adc    The capture loses its grant and the grant crossing is cleared. The
       sequencer offers no capture grant while it sees the reset. A capture
       report that lands in that time is taken as usual, because it belongs
       to an END popped before the reset and so to a complete frame. In the
       cycle the sequencer sees the reset end, it frees a capture grant that
       is still open.
sdram  The sequencer frees every buffer, cancels the speed bridge and holds
       the capture grant crossing in reset for as long as it sees the sdram
       reset, which destroys a grant still in flight. The capture drops its
       grant and its frame without an END token, and takes no grant while
       it sees the sdram or core domain in reset. The replay reader starts
       again with an ask.
core   The sequencer and the bridge start with every buffer free. The frame
       counter is kept. The capture drops its grant and its frame without an
       END token and holds its FIFO in reset while it sees the core reset.
       The replay reader drops its buffer and asks again, because an ask or
       a grant in flight is lost with its crossing.
dac    The replay reader abandons its frame and asks again.
=====  ======================================================================

A clock loss holds the adc and dac domains in reset together. The
sequencer's table is untouched, so the echo buffers are kept and the replay
resumes with the newest echo.

The protocol relies on one timing fact that no handshake enforces: a reset
of the adc or core domain lasts longer than port 0 or port 3 need to write
and report an END token that they have already popped. DOMAIN_RESET holds a
domain for 64 osc cycles (2.56 us), and the clock-loss hold is far longer.
The SDRAM controller bounds the report by design (SDRAM controller, END
report latency). A port 3 END reaches the sequencer within 1,148 ns of its
pop whatever the other ports do, because port 3 goes first while it holds
an END, and a port 0 END within 2,228 ns. Without the rule, an END report
would reach a sequencer that has already granted the same buffer again, and
pass for the new frame (run stale_capture_report below). The top-level
testbench asserts it, and the SDRAM controller's unit testbench measures
the port 3 bound under saturated traffic on the other three ports.

Model and findings
~~~~~~~~~~~~~~~~~~

The protocol is checked in two Murphi models, run by ``make model`` outside
CI. The frame buffer model (model/murphi/frame_buffers.m) holds the
sequencer's table, the capture, the speed bridge, ports 0 and 3 and the
replay reader at the design's size: two input buffers and three echo
buffers, capture and processing FIFOs of two tokens and replay frames of
two chirps. A captured or processed frame is one DATA token and its END.
The replay stream model (model/murphi/replay_stream.m) holds the reader,
the replay FIFO and the DAC side, with the FRAME token carrying the 2-bit
sequence number, skip and end requests naming the frame by that number,
the DAC side's offered and pending request registers, frame starts, and
frames of three chirps in a FIFO of nine tokens. Nine is the smallest
depth that holds two whole frames and the next FRAME token, which is where
the reader's wait for the frame before to drain starts to matter. The two
models were split because together they ran past five minutes (the run
record).

In both models each domain can be reset at any time, alone or together
with others, and the clock loss resets adc and dac at once. The reset
clears the domain's own logic and every crossing that touches it in the
same step, as the crossings' joint resets do. Every other unit learns of
the reset only through its own synchronizer, which the model keeps as a
separate "seen" state. A rule of its own copies the domain's reset state
into it, on the way in and on the way out, so every order of these
deliveries against the other events is explored. A synchronizer in a
domain that is itself in reset reads "in reset", as its reset value does.

================  ==================================  =================================================
Unit              Synchronizer                        Action on seeing the reset
================  ==================================  =================================================
sequencer         ``domain_in_reset[1]`` (sdram)      clears the table, cancels the bridge and holds the
                                                      grant, ask and answer crossings in reset
sequencer         ``domain_in_reset[2]`` (adc)        withdraws an offered capture grant, and frees an
                                                      open one when it sees the reset end
capture           ``resets_into_adc`` (sdram, core)   drops its grant and frame, and for a core reset
                                                      holds the capture FIFO in reset
replay reader     ``resets_into_sdram`` (core)        ends its frame or gives up its ask, and asks only
                                                      once it sees the reset end
replay reader     ``dac_reset_into_sdram``            abandons its frame and asks again once it sees
                                                      the reset end
DAC side          ``sdram_reset_into_dac``            drops its echo and its waiting requests
================  ==================================  =================================================

A message that the receiving state does not expect stops a run with an
error. The frame buffer model checks that every buffer has one holder,
that the holders agree with the sequencer's table whenever the sequencer
is running, that no buffer is read while it is written, that an echo is
granted only after its END report, that granted frame numbers never fall
and two echoes never share a number, and that from every state a newer
echo can still reach the replay. The replay stream model checks that the
reader acts only on requests for the grant it is reading, that the DAC
side plays only chirps of the frame it has taken, that its frame trails
the reader's grant by at most two grants, and that from every state a
frame of a fresh grant can still reach the DAC side. Rumur's deadlock
check runs in every model.

Besides the drain rule above, the design relies on three timing facts
that no handshake enforces. Each is a constant of the model, and a run
that takes it out shows why it is needed.

* A reset lasts until every synchronizer that reports it has seen it
  (runs short_core_reset and short_sdram_reset). DOMAIN_RESET holds a
  domain for 2.56 us, and the slowest path, ``domain_in_reset`` followed
  by ``grant_rst_n``, takes at most four core cycles (80 ns).
* A skip or end request crosses before the reader takes a second grant
  after it (run slow_request). By our estimate a request waiting behind
  two others crosses within about 230 ns (three trips through the skip
  handshake). Between two grants the reader must finish a frame and make
  an ask round trip through the core, about 240 ns for a frame of one
  short chirp. The margin is thin for such frames, and no testbench
  assertion checks it.
* After a core or sdram reset the next echo needs a frame captured from a
  frame start after the reset, and the DAC side sees that frame start too.
  This follows from the capture and the DAC side applying one frame rule
  to the same trigger.

The 2-bit sequence number is just wide enough. The DAC side's frame
trails the reader's grant by up to two grants, and a request may see one
more grant before it crosses, so a 1-bit number is not enough (run
one_bit_sequence). Without the wait for the frame before to drain, the
lag grows and the 2-bit number wraps too (run no_drain_wait).

The models leave out addresses, the DAC side's trigger matching (its
decisions come at random), the FRAME_GAP rule, the enables, the settings
crossings, the port 2 read crossing, whose reads are a state of the
bridge, and the write ports' flush of staged words, because the words of
one port are written in order and a flush removes no END. In the frame
buffer model the reader's frame may end at any time, which stands for
every request the stream could bring. A crossing opens in the same step
in which both of its sides are out of reset, because nothing enters a
crossing in its two release cycles, and a reset that ends after a
synchronizer has caught it but before its output changes is not covered.
The replay stream model treats the sequencer as answering each ask with
an echo once one is complete. The chirps of a frame carry their index but
not their offset. Frame numbers are renumbered after each step, keeping
only their order. Every run finishes well within five minutes.

===============================  ============================================  =================================
Run                              What was found                                Decision
===============================  ============================================  =================================
stale_capture_report             A port 0 report of an END popped just         The drain rule above, and the
                                 before a core or adc reset reaches the        sequencer drops a report that
                                 sequencer after the reset, when the buffer    matches no open grant and
                                 may have been granted again.                  signals protocol_error.
early_capture_grant              The adc reset ends and the sequencer grants   No capture grant while the
                                 a buffer before it has seen the end, then     sequencer sees the adc reset,
                                 frees that fresh grant when it does.          nor in the cycle it sees it end.
grant_in_flight                  An sdram reset meets a grant still in the     The sequencer holds the grant
                                 crossing. The sequencer frees the buffer,     crossing in reset while it sees
                                 but the grant arrives later and the capture   the sdram reset, and the capture
                                 writes a free buffer.                         takes no grant during it.
short_core_reset                 A core reset ends before the capture has      A reset lasts until every
                                 seen it. The capture keeps a buffer that the  synchronizer has seen it.
                                 fresh table counts as free.
short_sdram_reset                The DAC side misses an sdram reset and keeps  As above.
                                 its frame. Its end request for that frame
                                 stops the restarted reader's first frame,
                                 which has the same number.
slow_request                     An end request for a frame two grants old     A request crosses before the
                                 waits through two more grants and stops a     reader's second grant after it.
                                 frame with the same number.
aborted_grants                   A grant ended by a core reset before its      The reader counts FRAME tokens
                                 FRAME token still took a number, so           (see below).
                                 after core resets the DAC side trails by
                                 three grants and a request overtaken by one
                                 grant stops the wrong frame.
replay_buffer_reused (planted)   Processing may take the echo that the         Caught by the one-holder
                                 replay holds.                                 invariant.
input_buffer_leak (planted)      An echo report leaves its input buffer        Caught by the liveness check
                                 allocated.                                    with adc and dac resets only.
request_without_sequence         The reader takes a request without            Caught by the request check.
(planted)                        comparing its sequence number.
===============================  ============================================  =================================

The aborted_grants trace needs core resets, and the stream model passes
without them. In the trace three core resets end the reader's frames,
those of grants 2 and 4 before their FRAME tokens are written. The DAC
side takes frame 1 (sequence number 1) late and still holds it while the
reader is on grant 4 (number 0). At the next frame start the DAC side
closes frame 1 with an end request and takes frame 3, the reader takes
grant 5 (number 1) before the request crosses, and the request then stops
frame 5. The rule broken is the one stated for the replay reader, that a
request names the frame it belongs to. The reader added one to its
sequence number on every grant, including grants whose frame ended
before its FRAME token, so the DAC side could trail by more than the two
grants that the number covers. The reader now adds one when it writes
the FRAME token and takes a request only after that token, and the
stream model passes with every reset, and also without the timing fact
on echoes after a reset. No top-level test reproduces the trace, which
needs a grant to overtake a request within about 230 ns after several
core resets. The replay reader's unit testbench does, in its
aborted_grants scenario. Two grants are ended by core resets while their
FRAME tokens wait for room behind a frame that fills the FIFO, and the end
request for the frame that the DAC side closes is held up until the next
frame's FRAME token has been written. FRAME tokens must be numbered one
after another across the core resets, and every granted frame that got its
token must arrive whole. The reader from before the fix fails on both
counts (``make check-io-old-reader``).

A core or sdram reset clears the whole table and so always leads back to
a fresh grant, which hides a leak from the liveness check. The liveness
properties are therefore also checked with adc and dac resets only, and
without resets. The figures of each run are in the run record
(runs/murphi).

Other decisions taken while writing the models:

* An sdram reset frees every buffer, as the domain reset table requires. A
  frame captured before it is lost as well as the echoes.
* One capture grant and one processing frame are open at a time. Each
  grant is answered by one END, which bounds the reports in flight to one a
  port.
* The replay reader holds one buffer at a time, from its grant to its next
  ask, and reads it only in that time.
* The sequencer needs no pipeline model, because it reads and writes its
  table in the same cycle for a single event.

Protocol tests
~~~~~~~~~~~~~~

Each counterexample and decision has a top-level test. The scoreboard's
rule check (the newest complete echo at each ask) and the one-holder check
run in all of them.

=======================================  ==================================================================
Test                                     Stimulus
=======================================  ==================================================================
tb_protocol_report_across_core_reset     A one-chirp frame of 100 samples. DOMAIN_RESET of the core is
                                         written so that the reset starts while port 0 holds the popped
                                         END token. An assertion checks that no port 0 or port 3 report
                                         reaches the core after ``domain_in_reset[0]`` falls when its END
                                         was popped before the reset began. The following frames replay
                                         exactly, with rising frame numbers.
tb_protocol_report_across_adc_reset      As above with an adc reset. The frame written before the reset
                                         is captured, numbered and replayed.
tb_protocol_grant_after_adc_reset        An adc reset while the capture holds a grant and waits for a
                                         frame start, released again after 64 osc cycles. An assertion
                                         checks that the capture grant is not offered while
                                         ``domain_in_reset[2]`` is high or in the cycle after it falls.
                                         The next frame is captured and replayed.
tb_protocol_grant_in_flight_sdram_reset  DOMAIN_RESET of the sdram domain in the cycle after a capture
                                         grant enters its crossing. The capture must hold no grant after
                                         the reset, the grant crossing stays in reset while
                                         ``domain_in_reset[1]`` is high, and the replay resumes with a
                                         frame captured after the reset.
tb_protocol_replay_holds_echo            The triggers pause in the middle of a replayed frame, for less
                                         than FRAME_GAP and longer than three frames take to process. No
                                         START token on port 3 may name the echo buffer that the replay
                                         holds until the reader's next ask.
tb_protocol_grant_point                  Echoes completing just before, in the same cycle as and just
                                         after the replay's ask. The scoreboard checks each selection
                                         against the grant events.
tb_protocol_core_reset_while_asking      A core reset while the replay reader waits for its grant. The
                                         reader must ask again and the replay resume.
tb_protocol_clock_loss_keeps_echoes      A clock loss in the middle of a replayed frame. After the clock
                                         returns, the newest echo from before the loss is replayed at the
                                         first frame start, and frame numbers go on rising.
tb_protocol_sdram_reset_clears           An sdram reset while a frame is processed and another replayed.
                                         The DAC outputs zero until a frame captured after the reset has
                                         been processed, and frame numbers go on rising.
=======================================  ==================================================================

Domain resets
-------------

Every domain has its own reset, released synchronously in that domain. The
adc, dac and usb resets assert asynchronously, so that they also reach a
stopped clock. The core and sdram resets assert asynchronously only for the
board reset and the loss of PLL_SYS lock, and a DOMAIN_RESET of either
asserts at the second edge of the domain's clock (Echo generator clock and
reset plan, Resets). The board reset (the reset button, or power-up
through the osc domain) resets every domain. Apart from the loss of PLL_SYS
lock, which also resets the register file (below), it is the only reset that
clears the configuration registers, the counters and the frame numbers, and
it alone clears the timestamp counter. The host can hold any one of the core, sdram, adc and dac
domains in reset through DOMAIN_RESET, and the clock-loss monitor holds the
adc and dac domains. Every crossing is reset as one unit from either side, and
neither side accepts a transfer until both sides are out of reset.

======  ======================================================================
Domain  What its reset alone does
======  ======================================================================
core    Clears the echo core, the speed bridge and the sequencer. Every buffer
        becomes free, so a frame being captured or processed is dropped and
        the capture starts again at a frame start. The register file keeps
        its contents. The replay reader stops fetching at once, as for an
        end request, and its asks are answered with "none" until an echo of
        a frame captured after the reset is complete. The dac domain is not
        reset, so the DAC side still plays what the replay FIFO holds: the
        rest of the frame being replayed and the next frame if the reader
        had begun it, each only up to the chirp at which the reader stopped.
        That chirp plays the samples that reached the FIFO and runs dry, and
        the later triggers of its frame get zero and count as skipped. The
        output is then zero until the first frame start that finds a new
        echo's FRAME token at the head of the stream.
sdram   Restarts the controller's power-up sequence. The SDRAM contents are
        not trusted afterwards, so the sequencer frees every buffer as it
        does for a core reset.
adc     Aborts the capture in progress and frees its buffer. Frame detection
        needs a full FRAME_GAP before its next frame. The timestamp counter
        is not cleared and counts on through the reset.
dac     Stops the replay and outputs zero. The replay FIFO is reset as one
        unit, the replay reader drops its frame, and the replay starts again
        with the next granted echo at the first frame start after a full
        FRAME_GAP.
usb     Drops the command in progress. A command that has already reached
        the register file is still carried out, and its answer is dropped
        by its tag. Registers are untouched.
======  ======================================================================

While a domain is in reset, the host sees its bit set in STATUS, and a
register access that needs that domain is answered with status 0x03.

When PLL_SYS loses lock it holds the core and sdram domains and also resets
the register file. The registers, the counters and the frame numbers start
again from their board reset values, both host crossings are cleared, and
the timestamp counter keeps counting. The usb domain stays out of reset, so
the host bridge answers the command in progress with status 0x06 in its usual
length and then takes the next command as usual, while a command that
arrives during the reset waits for its end (the interface's Host protocol).
The host must load the registers again.

Lost clock
----------

When the radar or its front end power-cycles, the ADC clock stops. The DAC
must still be clocked and must output zero, so no stale echo reaches the
radar, and replay must resume without host action once a complete frame
arrives after the clock returns. ``clock_monitor`` in the osc domain does
this, with a small adc-domain partner, ``adc_clock_probe``.

Detection
~~~~~~~~~

The monitor watches three things:

* an activity detector, which sees a toggle that the adc domain flips every
  16 adc cycles through a two-stage synchronizer, and trips when no edge has
  arrived for 25 osc cycles (1 us), about four toggle periods;
* a rate count of adc cycles over each window of 2^16 osc cycles (2.62 ms),
  whose expected value is 157,286.4 and whose window is 157,129 to 157,443
  inclusive (157,286 plus or minus 157, 0.1 %);
* the lock output of PLL_ADC.

The activity detector is needed because the ECP5 PLL's lock output is
registered by its input clock and holds its last value when that clock
stops, and both PLL models do the same (see the PLL cell). A rate window
alone would notice the stop only at its end, up to 2.6 ms later.

The rate count is exact. The probe keeps an 8-bit count of adc cycles and
registers its Gray code, so one bit changes per adc cycle, and every osc
sample through the synchronizer is a value that the count really held. The
monitor adds up the differences between successive samples, which telescope
to the number of adc edges between the first and the last sample of the
window. The count therefore differs from 2^16 times the frequency ratio by
less than one, at any rate up to 255 adc cycles per osc cycle. ADC_RATE shows
the last window's count, saturating at 2^20 - 1, which holds the 314,573 of
an ADC whose bit clock has doubled.

A window counts only if activity and lock held all through it. The window
under way at the board reset, or when a loss begins, therefore never counts,
and in particular the partial first window after power-up cannot trip the
monitor.

Loss
~~~~

While the monitor is running, a trip of the activity detector, a drop of
PLL_ADC lock or a counted window outside its range is a loss. The monitor
then holds the adc and dac domains in reset and, one osc cycle later, moves
both DAC clock muxes to PLL_FALLBACK with ``immediate`` high, so the switch
cannot wait for an edge of a PLL_ADC output that has stopped (see the clock
mux cell). The DAC keeps its clock and its outputs are zero from the moment
the dac reset asserts, because the reset clears the output registers and the
DDR cells asynchronously. From the last toggle edge to the dac reset takes
at most 30 osc cycles (1.2 us): up to one cycle to be sampled, two in the
synchronizer, 25 for the detector and one each for the monitor's and
``clock_reset``'s hold registers. The last toggle edge is never later than
the last adc edge, so the DAC is at zero within 1.2 us of the last adc edge.

The adc reset aborts the capture in progress. The sequencer keeps its table,
so the echo buffers and the frame numbers are kept. CLOCK_LOSSES counts each
loss.

The timestamp counter and the probe run on the board reset alone, so a loss
clears neither. The counter counts an adc cycle only while the monitor does
not hold the adc domain and the ADC receiver is not restarting, which the adc
domain sees through a synchronizer of its own. The counter stops at the
second adc edge after the hold register rises and counts again from the
second after it falls, in the same adc cycle as the domain's release. The
scenario therefore pauses for the hold until step 2 of the recovery,
whatever the ADC clock does meanwhile, and a frame captured after the loss
carries timestamps that go on from the last count before it. An ADC clock
that stops before the hold has reached the adc domain and comes back while
the hold lasts adds at most two counts. For
example, an ADC that lost its power returns in its power-on mode with the
bit clock doubled, so the adc domain runs at 120 MHz until a periodic resend
of the set-up brings back the two-lane mode. None of those cycles, nor those
of the four windows that follow, are counted. Without the rule the scenario
would move on by twice the time that the ADC spent in its power-on mode.
A DOMAIN_RESET of the adc domain alone does not stop the counter.

Recovery
~~~~~~~~

While the loss lasts, the monitor resends the ADC's SPI set-up every 10 ms
(250,000 osc cycles, the first 10 ms after the loss began) whatever the
rate, because an ADC that lost its set-up may run its bit clock at another
rate until it is set up again (in one-lane mode the bit clock doubles). Once
four counted windows in a row have been in range, and activity and lock are
present, it recovers in these steps:

=====  ====================================================  ======================================
Step   What happens                                          Ends when
=====  ====================================================  ======================================
1      The stored set-up is sent once more.                  the register file reports it sent, or
                                                             after 1 ms (25,000 osc cycles)
2      The ADC receiver is restarted with its edge clock     alignment has held for 1,024 adc
       stopped, then the adc domain is released, and the     cycles, or after 1 ms
       capture aligns its words on the frame clock.
3      Both muxes select PLL_ADC, ``immediate`` still high,  8 osc cycles
       the dac domain still held.
4      ``immediate`` falls, so the muxes are glitch-free     8 osc cycles
       again.
5      The dac domain is released.                           --
=====  ====================================================  ======================================

A trip, a lock drop or a counted window out of range during steps 1 to 4
sends the monitor back to the loss, with both domains held and the window
count starting again, and counts nothing. If alignment does not hold within
1 ms, the monitor holds the adc domain again, stays on the fallback clock,
counts the failure in ALIGNMENT_FAILURES, sets CLOCK_STATUS[2] and starts
again from the periodic set-up. CLOCK_STATUS[2] clears at the next recovery
that reaches step 5.

SETUP_RESENDS counts every resend, periodic or final, that puts at least one
word of the stored list on the ADC set-up port. A resend that finds the list
empty sends nothing and is not counted, but the register file still reports
it sent, so step 1 ends at once. The list is empty when the host has stored
no set-up yet, for example during a start-up that waits for the clock
(Start-up), and after an ADC_SETUP_CLEAR. A resend that an ADC_SETUP_CLEAR
cuts short has sent its first word and counts. SETUP_RESENDS therefore
equals the number of resends that the ADC can see.

Every monitor hold starts a fresh count of four full windows, so the monitor
holds the adc and dac domains for at least 262,144 osc cycles (10.49 ms).
That is far more than the 2.56 us that a reset needs to outlast an END
report (see Frame buffer protocol). With the 10 us lock time of the CI
models, the DAC is back on PLL_ADC 10.5 to 13.2 ms after the ADC clock
returns at its rate. With the data sheet's lock time, lock itself takes
15 ms and the four windows start only after it.

Replay resumes at the first frame start seen after that, which needs a full
FRAME_GAP, so a frame already under way is never joined halfway.

Start-up
~~~~~~~~

The board reset puts the monitor in its start state, which holds both
domains with the DAC clocks on PLL_FALLBACK, as during a loss. The timestamp
counter therefore makes its first count when the adc domain is first
released. As soon as
PLL_ADC is locked and activity is present, it runs steps 2 to 5 without
waiting for windows, because no set-up is stored yet and the host sets the
ADC up after power-up anyway. With the CI lock time the dac domain leaves
reset about 31 us after the board reset (the clock_monitor testbench). If
the clock has not come within the first window, the monitor takes it as a
loss, without counting one, and resends the set-up every 10 ms from then on.
The first window's check of the rate therefore comes at the end of the first
window that starts after activity, 2.6 to 5.2 ms after the board reset.

With the data sheet's 15 ms lock time this is the normal start-up. The host
has stored nothing by then, so the periodic resends and the final one send
no word and are not counted in SETUP_RESENDS. A resend asked for while the
register file is still held for PLL_SYS's lock (the first one, 12.6 ms after
the board reset) is dropped by the crossing, so it is neither sent nor
counted.

Status
~~~~~~

CLOCK_STATUS shows the monitor's state as the interface's register map
defines it. Its bits are synchronized into the core domain one by one, so a
read can show a bit that changed a few cycles before another, and [0] stays
set from the start of a loss until step 5 of the recovery.

Verification
~~~~~~~~~~~~

``make check-clock-monitor`` runs the monitor with the probe and the
synchronizers of echo_generator against an adc clock that can stop, glitch
and change its rate (tb/unit/top/clock_monitor_tb.sv). It checks the trip
time (0.88 and 0.96 us from the last adc edge to the monitor's dac hold in
its two stops), both edges of the window from just inside (157,129.5 and
157,442.5 cycles a window, which count 157,129 to 157,130 and 157,442 to
157,443) and just outside (157,127.5 and 157,444.5), a lock drop, a stop
with the lock held high, a gap of five adc cycles that must not trip, a rate
0.5 % fast for 41 ms that never recovers, a doubled rate (which reads
314,572 to 314,573), an alignment failure, a board reset without an ADC
clock, the 10 ms resend period and the order of the recovery steps with the
minimum hold. A lock drop in steps 1, 3 and 4 and a stop in step 2 must each
send the monitor back to the loss with both domains held and nothing
counted, and the recovery that follows must again take four windows.
``make check-clock-monitor-planted`` runs it on two faulty copies, one that
recovers after two windows and one whose detector waits 50 osc cycles, and
passes only if both fail.

``make check-setup-resend`` runs the register file and its set-up port
against resend requests (tb/unit/top/setup_resend_tb.sv). Two resends of an
empty list must send no word, leave SETUP_RESENDS at 0 and still answer. A
list written as 0x001401, 0x002130, 0x001400 must go out as 0x001400,
0x002130, a request during a resend must repeat it, and a clear during a
resend must stop it after its first word and count it.
``make check-setup-resend-planted`` passes only if the testbench fails on a
copy that counts every resend.

Trace capture
-------------

The host can record what the device received and sent around one chirp. An
ADC-side buffer in the adc domain and a DAC-side buffer in the dac domain each
hold 4,096 words of 36 bits, one word per cycle of their domain. Writing 1 to
TRACE_CONTROL arms both sides with TRACE_FRAME (F), TRACE_CHIRP (C) and
TRACE_PRETRIGGER (P). Once armed, a side writes a word every cycle into its
ring, lets F frame starts pass, and takes trigger C of the next frame (trigger
0 is the frame start) as its trace trigger. It then writes 4,095 - P more
words and stops, done. Read back oldest first, word P is the trigger cycle's
word, so the buffer holds P words before the trigger and 4,095 - P after it.
Words before the arm are stale if the trigger comes fewer than P cycles after
the arm reached the side.

=====  ===========================================  ========================================
Bits   ADC side                                     DAC side
=====  ===========================================  ========================================
13:0   I, as the capture receives it                I, as sent to the DAC pins
27:14  Q                                            Q
28     the trigger is seen in this cycle            the trigger is seen in this cycle
29     the sample lies in a chirp's capture window  an echo sample is sent (not zero fill)
30     the trigger starts a frame                   the trigger starts a frame
35:31  zero                                         zero
=====  ===========================================  ========================================

Word timing
~~~~~~~~~~~

Every word describes one cycle of its domain, and all of its fields belong to
that cycle. Each side takes the fields from its unit through a short pipeline
of its own, which delays the whole word without changing it.

In the adc domain a word's cycle is the cycle of its timestamp. I and Q are
the sample that the capture assembles from the receiver's words, the same
sample that it would write as a window's first sample for a trigger in that
cycle with CAPTURE_OFFSET 0. Bit 28 is the trigger of the frame rules, so a
trigger pin that rises in adc cycle r sets bit 28 in the word of cycle
r + 3. Bit 29 marks the N samples of every accepted chirp's window, from
``T_k + CAPTURE_OFFSET`` on, whether or not the frame is being captured.
For example, with CAPTURE_OFFSET 5 and N 20, a trace whose trigger is a
chirp's trigger has bit 29 set in words P + 5 to P + 24.

In the dac domain I and Q are what ``dac_data`` shows during the word's
cycle, I in the high phase and Q in the low phase. Bit 28 is the trigger edge
as the dac domain sees it, two cycles after the pin rises (three when the
edge comes too close to a clock edge). Bit 29 is set exactly while
``dac_data`` shows a sample of a matched chirp, and it is clear for zero fill
(no echo, a skipped trigger, a late sample or a frame with the replay
disabled). A chirp matched to the trigger in word k therefore shows its first
sample in word ``k + REPLAY_LATENCY + 12``.

In both domains bit 30 is set together with bit 28 on a trigger that starts
a frame by the rules of Counting cycles.

Trace trigger
~~~~~~~~~~~~~

A side counts what it records, from the first word after the arm arrives.
Frame starts are those of its own domain's frame rules, so a trigger after a
full FRAME_GAP starts a frame whether or not anything is captured or
replayed. The (F + 1)th frame start is the trace frame's trigger 0. After it
every trigger counts, early and extra ones included, and trigger C is the
trace trigger. If another frame starts before trigger C has come, that frame
becomes the trace frame and the count starts again from its frame start.

Arming and reading
~~~~~~~~~~~~~~~~~~

Every TRACE_CONTROL write is numbered and sent to both sides through one
handshake per side, with F, C and P as they are at the write. A side answers
through a second handshake when it is done and when a write of 0 reaches it,
and an answer whose number is not that of the latest write is ignored. A
write that follows another before it has crossed replaces it, so the last
write always wins.

TRACE_STATUS shows a side waiting from a write of 1 until its done answer
arrives, and done from then until the next write of 1. A write of 0 stops a
side that is still recording. Its waiting bit stays set until the side has
answered, which takes about ten core cycles, so no read can meet a word being
written. A read of a side's buffer is refused with status 0x02 while its
waiting bit is set.

A done buffer reads back oldest first from P words before the trigger word.
A buffer that was stopped by a write of 0 reads back oldest first with word
4,095 the last word written, and the words older than the arm are stale. The
buffers are read in the core domain and need no other, so they can be read
while the adc or dac domain is in reset.

Both buffers are read with one block read of 16,384 register words, two for
each 36-bit trace word. The host receives them, 65,536 data bytes, in
1,092 us from the command to the status byte, 60.0 MB/s, which is one byte
every USB cycle (trace_readout on both builds, in the test plan's results).

Resets
~~~~~~

A reset of a side's domain disarms that side. The side stops writing at
once, a command or answer on its way is lost, and the waiting bit clears
when the core domain sees the reset (STATUS). The done bit, the words and the
read order of the side's last finished trace are kept. A reset before the
side is done leaves it neither waiting nor done, with a buffer that mixes old
and new words, and the host must arm again. A TRACE_CONTROL write while the
adc or dac domain is in reset is answered with status 0x03 and changes
nothing. The register file and the core side of both buffers take only the
board reset and a loss of PLL_SYS lock, so a core reset leaves the trace
alone.

Errors and counters
-------------------

Every error the design can see is counted in a register of the interface's
register map, and none of them stops the design. The counters are cleared
only by the board reset and a loss of PLL_SYS lock, and wrap at 2^32.

==================  ==============================================================
Counter             Counts
==================  ==============================================================
FRAMES_CAPTURED     frames whose END report came back without the abort bit
FRAMES_PROCESSED    echoes whose END report came back from port 3
FRAMES_REPLAYED     replay frames that took an echo with the replay enabled
EARLY_TRIGGERS      triggers inside the previous chirp's window
INCOMPLETE_FRAMES   frames that lost their triggers before C chirps
EXTRA_TRIGGERS      triggers after C chirps and before the next gap
SATURATED_SAMPLES   echo samples whose I or Q clamped in the combiner
SKIPPED_CHIRPS      triggers of frames with an echo that were answered with zero
CAPTURE_OVERRUNS    captured frames aborted because a sample word or a chirp's
                    header found no room on its way to the capture FIFO
STREAM_UNDERRUNS    chirps whose emission found a sample missing
==================  ==============================================================

The host also sees the in-reset bit of each domain in STATUS, status 0x03 for
an access that needs a domain in reset, status 0x02 for a refused motion
table write and status 0x05 for a setting out of range. A capture overrun and
a replay stream underrun are counted in CAPTURE_OVERRUNS and STREAM_UNDERRUNS.
A capture overrun is a capture window sample that finds the capture FIFO full,
which also aborts the frame. The capture's four-word buffer in front of the
FIFO fills only then, or when chirps come closer than ``3 + ceil(N / 2)``
cycles apart (see Capture tokens), and both count. A stream underrun is a
chirp that runs dry before its last sample and outputs zero for the rest of
it (see DAC side). Each aborted frame and each
starved chirp counts once. The adc and dac domains count them and send the
counts across, as for SKIPPED_CHIRPS.

Resources by unit
-----------------

``make utilization`` synthesizes the whole design with the hierarchy kept
and charges every cell to one of the eight units of the plan. The table
comes from commit 53e209d. LUT4 counts a CCU2C carry cell as two and a
16 x 4 distributed RAM as four. Kept hierarchy merges nothing across unit
boundaries, so the total is about 7 % above the flattened synthesis that
place and route uses (32,645 LUT4 by the same count, 38,608 FF, 143 block
RAMs and 108 MULT18X18D).

========================================  ======  ======  ======  =====  =====  ======  =====
Unit                                      LUT4    Plan    FF      EBR    Plan   MULT18  Plan
========================================  ======  ======  ======  =====  =====  ======  =====
Echo lane x 8                             14,061  24,800  26,164  40     32     104     104
Kinematics engine and motion tables       5,756   4,200   1,952   64     64     4       4
Scatterer scheduler and combiner          1,723   2,800   1,150   3      10     0       0
ADC capture and DAC output                3,301   2,600   1,913   0      4      0       0
SDRAM controller and stream ports         2,654   3,200   3,201   17     8      0       0
Speed bridge and frame sequencer          1,202   1,800   1,137   0      0      0       0
Trace capture                             944     2,600   480     16     16     0       0
Host bridge, registers, clocks, wrappers  5,371   2,400   3,687   4      2      0       0
Total                                     35,012  44,400  39,684  144    136    108     108
========================================  ======  ======  ======  =====  =====  ======  =====

The plan's figures are estimates, and the design was neither padded nor
cut to meet them. Rows that differ from them by more than a quarter:

* The echo lanes take 1,758 LUT4 each against 3,100. Every product of the
  interpolation, rotation and weight is in the lane's 13 multipliers, the
  delay banks and the sine table are in block RAM, and the 16-entry phase
  ring is registers (3,270 FF a lane). The lanes hold all of their function,
  since both builds match the model sample for sample in every top-level
  test. The eight extra block RAMs are the lanes' sine tables, which the
  requirements' table leaves out.
* The kinematics unit is larger because the engine reads any of the 64
  motion-table block RAMs, and the read multiplexer over them is in LUTs.
* The scheduler and combiner need 3 block RAMs for the double-buffered
  parameter memory, not 10, and no LUT RAM, so they come out smaller.
* The ADC capture and DAC output include the DAC side's trigger queue and
  matching arithmetic and the trace taps, which the estimate did not.
* The SDRAM row counts the block RAM of the capture, replay, echo and
  processing FIFOs (17), which the plan put under no unit.
* The speed bridge and sequencer are smaller than planned. They hold the
  buffer table, the stream adapters and the frame descriptors, and the
  protocol tests and the full-frame run exercise all of them.
* The trace capture keeps its rings in 16 block RAMs and needs only the
  counters, trigger logic and an 8-to-1 read multiplexer per side, about a
  third of the estimate. trace_readout reads both full buffers back and
  compares every word.
* The host, register and clock row is more than twice the estimate. The
  register file alone takes 3,236 LUT4, for the read multiplexer over about
  90 registers of 32 bits, fifteen 32-bit counters with their adders, the
  stored ADC set-up and the block read. The host bridge takes 1,110, the
  clock-loss monitor 270, and the command and response FIFOs and the 17
  handshake and pulse crossings the rest.

Model files
-----------

The model's command line (build/model/rts_model) reads a scenario file and a
frames file and writes an echo file. All three are plain text with one record
a line. A ``#`` starts a comment that runs to the end of the line, blank lines
are skipped, and fields are separated by spaces. Hex fields have no prefix.
A line that the reader cannot parse stops it with the file name and line
number.

Scenario file
~~~~~~~~~~~~~

===============================  ==============================================================
Line                             Meaning
===============================  ==============================================================
``gain_shift G``                 GAIN_SHIFT, decimal 0 to 63 (17 when absent)
``rate_ratio X``                 RATE_RATIO, hex, 24 bits
``t0 X``                         T0, hex, 48 bits
``object O E R0 V THETA0 F``     object O (0 to 7) with ENABLE (0 or 1), then in hex R0 (56
                                 bits), V (32 bits, two's complement), THETA0 (40 bits) and F
                                 (32 bits)
``entries S K E ...``            motion table S (0 to 127) from entry K on, each E being nine
                                 hex digits ``{DISP[17:0], AMP[17:0]}``
``copy S R K``                   table S is table R rotated, entry e of S being entry
                                 (e + K) mod 256 of R, where R was given on an earlier line
===============================  ==============================================================

An object that no line gives is disabled and a table that no line gives is
all zero. The ``copy`` line keeps files small, because the points on a wheel
or the left and right limbs of a walker share one table at different
rotations. For example, the rolling-wheels case begins::

    gain_shift 17
    rate_ratio cc449f
    t0 000004000000
    object 0 1 002d25fee5134f fff9d3fc d234cd43d0 000187a0
    entries 0 0 000000988 fefdc0988 fdfbc0987 fcfa00986 ...
    copy 1 0 32

RATE_RATIO 0xcc449f is 60 MHz / 77 GHz x 2^34. Object 0 is a wheel at
22.5 m at T0 (0x2d25 units of 1.947 mm) closing at 11.0 m/s (V = -404,484),
turning 5.47 times a second (F = 100,256), and scatterer 1 sits an eighth of
a turn further round the rim than scatterer 0.

Frames and echo files
~~~~~~~~~~~~~~~~~~~~~

=============================  ================================================================
Line                           Meaning
=============================  ================================================================
``frame N C OFFSET``           a frame of C chirps (1 to 128) of N samples (1 to 2,400), with
                               its CAPTURE_OFFSET, all decimal
``chirp T OFFSET [SAT]``       the next chirp, with its trigger timestamp (hex, 48 bits), its
                               offset from the frame's first trigger (decimal) and, in an echo
                               file only, its count of saturated samples
``I Q``                        the next sample, two decimal values from -8,192 to 8,191
=============================  ================================================================

A frame has exactly C chirp lines and a chirp exactly N sample lines. An echo
file repeats the frame and chirp lines of its frames file, adds the saturated
count, and holds the echo samples in place of the captured ones, so one
parser reads both.

Command line
~~~~~~~~~~~~

::

    rts_model --scenario tests/cases/wheels.scn --frames tests/cases/wheels_frames.txt --out echo.txt
    rts_model --scenario tests/cases/wheels.scn --kinematics 000002363c80

The second form prints what the kinematics engine hands the lanes at that
timestamp (hex) for every scatterer: its object, D, f, phase0, step and
weight. ``rts_quantization`` takes the same ``--scenario`` and ``--frames``
and prints the quantization error against the floating-point reference, as
10 log10 of the error power over the reference power.
