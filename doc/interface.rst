Echo generator interface
========================

Host protocol
-------------

The host reaches the register file through the USB FIFO bridge, 8 bits a
transfer at 60 MHz. Every command is eight bytes and gets one response.

========  ==========================================================
Byte      Command
========  ==========================================================
0         opcode: 0x01 write, 0x02 read
1 to 3    word address, most significant byte first (24 bits)
4 to 7    write data, most significant byte first (ignored on read)
========  ==========================================================

A write is answered with one status byte. A read is answered with a status
byte and four data bytes, most significant first. When the status is not 0x00,
the four data bytes are zero. An unknown opcode is answered with status 0x01
and the bridge waits for the next command.

A block write (opcode 0x03) loads tables quickly. Bytes 1 to 3 give the
first address, bytes 4 and 5 the word count (1 to 65,535), bytes 6 and 7 are
ignored, and the count's data words follow, four bytes each, most significant
first, to consecutive addresses. It is answered with one status byte after the
last word, the first non-zero status of any word or 0x00. A count of zero is
answered with status 0x05 at once, and no data words follow.

A block read (opcode 0x04) reads trace buffers and tables quickly. Bytes 1 to
3 give the first address, bytes 4 and 5 the word count (1 to 65,535), and
bytes 6 and 7 are ignored. It is answered with the count's data words, four
bytes each, most significant first, from consecutive addresses, followed by
one status byte, the first non-zero status of any word or 0x00. A word whose
own status is not zero reads as zero. A count of zero is answered with status
0x05 alone.

The FIFO chip runs in its synchronous 245 mode. A byte moves from the chip at
every rising CLKOUT edge where RXF#, OE# and RD# are all low, and into it at
every edge where TXE# and WR# are both low. OE# must be low at least one clock
before RD#, so that the bus can turn around, and RXF# or TXE# high means that
the chip has no byte or no room (the FT2232H data sheet, FT245 Synchronous
FIFO Interface Mode Description, and the application note FT2232H Used in an
FT245 Style Synchronous FIFO Mode, sections IO Timing, Write Data Mode and
Read Data Mode).

Every pin is registered in its I/O cell, so a strobe reaches the chip one edge
after the bridge decides it and its outcome is seen one edge later. The bridge
therefore strobes RD# or WR# at an edge only when RXF# or TXE# was low two
edges before, the latest edge that it can have seen. When a flag rises, the
strobes already on their way meet it at the next two edges, and the chip
ignores them because a transfer needs both signals low. RXF# and TXE# may
rise and fall at any edge, for one edge or for many, and the bridge loses and
repeats no byte in either direction. The testbench's FIFO model fails the
test on any of these:

===============================================  ======================================
Rule at a rising edge k                          Reason
===============================================  ======================================
RD# low needs OE# low at edges k - 1 and k       OE# one clock before RD#, bus
                                                 turnaround
RD# low needs RXF# low at edge k - 2             RD# only in answer to data in the chip
WR# low needs TXE# low at edge k - 2             WR# only in answer to room in the chip
WR# low needs OE# high at edges k - 2 to k       the chip has let go of the bus
===============================================  ======================================

Reads run at one byte an edge while RXF# stays low. RD# is held back once the
command or block has all its bytes on their way, or when the bridge could not
keep every byte in flight, so reads stop before the command crossing
overflows and never go past the end of a command, and the host may queue
commands. A byte strobed while RXF# is high stays in the chip and comes at
the next strobe that meets RXF# low. After a run of strobes whose last one met
RXF# high, the bridge lets a pseudo-random 0 to 3 of the edges at which it
could strobe again go by, so that a flag rising at a fixed period cannot meet
every retry of a command's last byte. Note that a flag which is never low at
two edges two apart (high for two edges in every four, for example) lets no
byte through under the rules above, whatever the bridge does.

Answers go out at one byte an edge while TXE# stays low, 60 MB/s. The bridge
keeps the bytes of an answer in an eight-byte queue until the chip has taken
them, and the byte that it puts on the bus for an edge is always the first
one that the chip has not yet taken. The byte for edge k + 1 leaves its
register at edge k, so the bridge must know before edge k whether the chip
takes the byte at k. A rising-edge sample of TXE# comes too late for that.
If TXE# is high at edge k alone, the chip refuses the byte strobed at k and
takes the one strobed at k + 1, which had to be chosen without knowing about
edge k. A bridge that samples TXE# on rising edges only can therefore send an
exact stream at one byte every second edge at most, 30 MB/s.

We sample TXE# on the falling CLKOUT edge instead. TXE# is valid at most
7.15 ns after the rising edge (the data sheet), and the falling edge comes
8.33 ns after it at an even duty cycle, so the sample taken between edges
k - 1 and k is the TXE# that the chip sees at edge k. From it the bridge sets
up the byte for edge k + 1, the next byte if the chip takes the one at k and
the same byte again if not. WR# low still needs TXE# low two edges before,
so a refused byte is offered once more at the next edge, and the strobe after
that waits until TXE# has been seen low again. The table shows TXE# high at
edge 5 alone, with bytes b3 onwards waiting. A Murphi model of the answer
path with TXE# free at every edge checks this rule, and gives the
out-of-order trace for a bridge that samples on rising edges only (the
Murphi run record).

======  =====  =====  =====  =====  =====  =====
Edge    3      4      5      6      7      8
======  =====  =====  =====  =====  =====  =====
TXE#    low    low    high   low    low    low
WR#     low    low    low    low    high   low
Bus     b3     b4     b5     b5     --     b6
Taken   b3     b4     --     b5     --     b6
======  =====  =====  =====  =====  =====  =====

Both builds take TXE# in the input register of its I/O cell, on the falling
edge (in the FPGA, the I/O logic's own clock inversion). The falling-edge
sample leaves 1.18 ns at the chip's pins, and its setup and hold against the
chip's TXE# timing are a case of the I/O timing budget (Echo generator I/O
timing budgets, USB FIFO).

RXF# and the read data go through the fixed input delay of their I/O cells
before the input register, because the chip may change them 1 ns after
CLKOUT, well inside the hold of an input register on the undelayed primary
clock. TXE# has no delay, because its falling-edge sample has the tight
setup and a hold of more than half a period.

The bridge drives the bus from the end of each command until its answer has
gone, once OE# has been high at two edges, and SIWU# pulses once after each
answer. The chip sees OE# high one edge after the bridge raises it and may
drive for up to its output delay after that edge (7.15 ns, assumed), so the
enable comes on one edge later still, 11 ns after the chip has let go on the
I/O timing budget's figures. WR# goes low only while the data enable is already on at the pins, so
the enable is set at least one edge before the first byte that the chip can
take. The enable flops sit in the fabric and reach the pads late, so this
lead gives them a whole period more than the data. The table shows the
shortest case, an answer waiting in the queue when the enable comes on
(edge 1). The bridge checks the rule in simulation at every edge.

======  =====  =====  =====  =====
Edge    0      1      2      3
======  =====  =====  =====  =====
OE#     high   high   high   high
Enable  off    on     on     on
WR#     high   high   low    low
Taken   --     --     --     b0
======  =====  =====  =====  =====

Each command carries an 8-bit tag through both crossings, and the register
file returns it with the command's answers. The bridge counts its tags up at
every command and clears the count only with the register file, so a usb
reset leaves it running. An answer whose tag is not that of the command in
progress, or that comes while no command is in progress, belongs to a command
cut short by a usb reset and is dropped however late it comes. The count
wraps after 256 commands, so an answer would be taken for a later command
only if it were held back through 256 usb resets. A command that reached the
register file before the reset is still carried out. A block read that was
cut short stops in the register file as soon as the next command waits
behind it.

The register file has a reset of its own, held with the core and sdram
domains while PLL_SYS is unlocked (Resets). It clears both crossings and
every register, so the register file cannot answer the command in progress.
The bridge sees this reset through a synchronizer in the usb domain and
answers that command itself with status 0x06, in the answer's usual length:

=============  ===============================================================
Command        Answer when cut short by a register file reset
=============  ===============================================================
write          0x06
read           0x06 and four zero bytes
block write    the block's remaining data bytes are read and dropped, then 0x06
block read     the words already sent, the remaining words as zero, then 0x06
=============  ===============================================================

A command is in progress from the edge at which its last command byte
arrives until the bridge takes its last answer word from the response
crossing. It is cut short if the bridge sees a register file reset begin in
between, that is, it sees the register file out of reset at some edge of
that span and in reset at a later one. A command whose last byte arrives
while the reset is already held, after power-up for example, waits for the
reset to end and is then carried out, and only a reset that begins after
that can cut it short. A reset that is over before a command's last byte
arrives leaves that command alone, and so does one that begins after its
last answer word was taken. The status byte of a cut-short block is 0x06
even when an earlier word had another status. No time-out is involved. With
TXE# low, the status byte of a write or read cut short reaches the chip
within 8 USB cycles of the start of the register file reset, and the bridge
takes the next command as usual. A register file reset between commands is
not reported by the bridge. The registers then read back their board reset
values.

A block read streams at the bus rate. The host path testbench (check-host)
reads 16,384 words (65,536 bytes) of motion tables with TXE# always low in
65,563 USB cycles (1,092.7 us) from the first command byte to the status
byte, which is 0.9996 bytes a cycle, and the data bytes leave at one a cycle.
The register file answers a table word every two core cycles and a register
every cycle, faster than the 15 M words/s that the bus takes.

======  =====================================================================
Status  Meaning
======  =====================================================================
0x00    done
0x01    unknown opcode
0x02    refused: a motion table write while processing runs
0x03    refused: the logic behind the address is in reset
0x04    no register at this address
0x05    value out of range, register unchanged
0x06    lost: the register file was reset during the command, so every
        register holds its reset value, and whether the command took effect
        before the reset is free
======  =====================================================================

Top-level ports
---------------

A differential pair is one port, its positive pin, and the LPF names the
positive pin only. Every pin, with its bank, standard and I/O register, is in
the pin plan (Echo generator pin and bank plan, Pins). The clock of each port
and the value that it shows while its domain is in reset are in the second
table.

=================  =====  =========  ===============================================
Port               Width  Direction  Use
=================  =====  =========  ===============================================
osc_clk            1      in         25 MHz board oscillator
reset_button_n     1      in         board reset, active low
led                4      out        [0] out of board reset, [1] PLL_ADC locked,
                                     [2] ADC words aligned, [3] processing busy
adc_dco            1      in         ADC bit clock, 210 MHz, LVDS
adc_fco            1      in         ADC frame clock, 60 MHz, LVDS
adc_data           4      in         ADC lanes, 420 Mb/s each, LVDS: I on 0 and 1, Q on 2 and 3
adc_spi_csn        1      out        ADC set-up port
adc_spi_sclk       1      out
adc_spi_mosi       1      out
chirp_trigger      1      in         radar chirp trigger
dac_clk            1      out        DAC clock, 60 MHz, LVDS
dac_data           14     out        DAC data, I on the rising and Q on the falling edge, LVDS
dac_spi_csn        1      out        DAC set-up port
dac_spi_sclk       1      out
dac_spi_mosi       1      out
sdram_clk          2      out        133.3 MHz
sdram_cke          1      out
sdram_cs_n         1      out
sdram_ras_n        1      out
sdram_cas_n        1      out
sdram_we_n         1      out
sdram_ba           2      out
sdram_a            13     out
sdram_dqm          8      out
sdram_dq           64     inout
usb_clkout         1      in         60 MHz from the FIFO chip
usb_data           8      inout
usb_rxf_n          1      in         data waiting from the host
usb_txe_n          1      in         room for data to the host
usb_rd_n           1      out
usb_wr_n           1      out
usb_oe_n           1      out
usb_siwu_n         1      out
=================  =====  =========  ===============================================

==============================  ============================  ====================================
Ports                           Timed by                      While the domain is in reset
==============================  ============================  ====================================
osc_clk, adc_dco, usb_clkout    clock inputs (Clocks and      --
                                resets)
reset_button_n, chirp_trigger   asynchronous, synchronized    --
                                inside
led                             several domains, no register  each bit shows its source
adc_fco, adc_data               both edges of adc_dco         --
adc_spi_*, dac_spi_*            core, 6.25 MHz SPI (Register  board reset and loss of PLL_SYS
                                map)                          lock only: CS# high, SCLK and MOSI
                                                              low
dac_clk                         dac_90                        keeps running, never reset
dac_data                        both edges of dac             dac: every bit low (I and Q zero)
sdram_clk                       sdram_pin                     sdram: stops low about seven
                                                              cycles after the reset asserts
                                                              (see below)
sdram_cke, sdram_cs_n,          sdram                         sdram: CKE low, COMMAND INHIBIT,
sdram_ras_n, sdram_cas_n,                                     DQM high, DQ not driven, from two
sdram_we_n, sdram_ba,                                         cycles after the reset asserts
sdram_a, sdram_dqm, sdram_dq
usb_data, usb_rd_n, usb_wr_n,   usb (usb_clkout)              usb: RD#, WR#, OE# and SIWU# high,
usb_oe_n, usb_siwu_n,                                         data not driven
usb_rxf_n, usb_txe_n
==============================  ============================  ====================================

The timing at the pins is in the specification for the SDRAM (SDRAM
controller, Pins and timing budget) and the DAC (Frames, capture and replay,
Fixed latency), and above for the USB FIFO (Host protocol) and the set-up
ports (Register map).

Note that the forwarded SDRAM clock keeps running through the first cycles
of an sdram reset, so the parts clock the reset state of the pins on at least
four edges before it stops, and it runs again before CKE rises after the
reset. It stops and starts with whole pulses only. The order, edge by edge,
is in the specification (SDRAM controller, Power-up and reset).

Pins and banks
--------------

The pins follow the board: the ADC on the left (bank 7), the DAC on the right
(banks 2 and 3), both at 2.5 V, and the SDRAM and USB FIFO at 3.3 V on the
top (banks 0 and 1) and bottom (bank 4). The bank rules, the clock input pins,
the PLL and clock mux sites and every port bit's pin are in the pin plan
(Echo generator pin and bank plan).

Clocks and resets
-----------------

Four clocks enter the device and three PLLs make the rest. Their sources,
PLL settings, clock muxes and gates, and every reset, are in the clock and
reset plan (Echo generator clock and reset plan). The table gives each clock
as the constraints see it. The LPF constrains the four input clocks, and
nextpnr derives every other clock from them through the PLLs, the edge clock
divider and the clock muxes.

==========  ======  ============================================  ==============================
Clock       MHz     Source                                        Constraint
==========  ======  ============================================  ==============================
osc         25      board oscillator                              port osc_clk
core        50      PLL_SYS, VCO / 8                              derived
sdram       133.33  PLL_SYS, VCO / 3                              derived
sdram_pin   133.33  PLL_SYS, VCO / 3, 2.8 ns later, to sdram_clk  derived
adc_edge    210     ADC bit clock (DCO) through the edge clock    port adc_dco
adc         60      adc_edge / 3.5                                derived
frame       60      ADC frame clock (FCO), deserialized as data   port adc_fco
dac         60      PLL_ADC or PLL_FALLBACK, VCO / 7 or / 10      derived
dac_90      60      the same, 90 degrees later                    derived
usb         60      USB FIFO chip's CLKOUT                        port usb_clkout
==========  ======  ============================================  ==============================

Resets
~~~~~~

The board reset (reset_button_n, or power-up) clears everything, the
configuration registers included. Each of the five domains (core, sdram, adc,
dac, usb) also has its own reset, and the host can hold the core, sdram, adc
or dac domain alone through DOMAIN_RESET. The clock-loss monitor holds the adc
and dac domains during a loss, for at least 10.49 ms each time, with the DAC
clocks on PLL_FALLBACK so that dac_clk never stops and dac_data is zero.

The register file runs on the core clock and takes only the board reset and
the loss of PLL_SYS lock, so a core reset leaves the registers, counters and
host access intact. It shows each domain's reset in STATUS and answers an
access that needs a domain in reset with status 0x03 (Where requests meet,
Host commands and resets).

Register map
------------

All registers are 32 bits wide on the bus, with unused high bits reading as
zero. Configuration registers are cleared only by the board reset and a loss
of PLL_SYS lock, and the Reset column gives their value after either. A
register whose Reset is "--" shows the hardware from the first cycle. "Frame
start" means the start of the next frame seen by the capture, processing or
replay, as listed, and "at once" means within the crossing times given in
Where requests meet.

=========  ==================  ======  ======  ==============================================
Address    Name                Access  Reset   Field and when a write takes effect
=========  ==================  ======  ======  ==============================================
0x000000   ID                  R       0x4A52  constant
0x000001   CONTROL             RW      0       [0] capture enable: capture frame start,
                                               and no new buffer is offered while clear;
                                               [1] processing enable: the next processing
                                               start; [2] replay enable: replay frame
                                               start, and asks are answered "none" while
                                               clear
0x000002   STATUS              R       --      [0] core, [1] sdram, [2] adc, [3] dac,
                                               [4] usb in reset; [8] processing busy.
                                               0x1F until the domains leave reset
0x000003   SAMPLES_PER_CHIRP   RW      2400    [11:0], 1 to 2,400; capture frame start
0x000004   CHIRPS_PER_FRAME    RW      128     [7:0], 1 to 128; capture frame start
0x000005   CAPTURE_OFFSET      RW      0       [15:0]; capture frame start
0x000006   FRAME_GAP           RW      6000    [23:0] samples, 1 or more; frame detection,
                                               at once
0x000007   REPLAY_LATENCY      RW      0       [15:0] dac cycles; replay frame start
0x000008   GAIN_SHIFT          RW      17      [5:0]; processing frame start
0x000009   RATE_RATIO          RW      0       [23:0] fs/f0 x 2^34; processing frame start
0x00000A   OBJECT_ENABLE       RW      0       [7:0], bit o for object o; processing
                                               frame start
0x00000B   T0_LOW              RW      0       T0[31:0]; processing frame start
0x00000C   T0_HIGH             RW      0       [15:0] T0[47:32]; processing frame start
0x00000D   DOMAIN_RESET        W       0       [0] core, [1] sdram, [2] adc, [3] dac: writing 1
                                               holds that domain in reset for 64 osc cycles,
                                               from at most 200 ns after the write
0x000010   FRAMES_CAPTURED     R       0       count
0x000011   FRAMES_PROCESSED    R       0       count
0x000012   FRAMES_REPLAYED     R       0       count
0x000013   EARLY_TRIGGERS      R       0       count
0x000014   INCOMPLETE_FRAMES   R       0       count
0x000015   EXTRA_TRIGGERS      R       0       count
0x000016   SATURATED_SAMPLES   R       0       count
0x000017   SKIPPED_CHIRPS      R       0       count of triggers answered with zero
0x000018   REPLAY_FRAME        R       0       [15:0] frame number being replayed
0x000019   TIMESTAMP_LOW       R       --      timestamp[31:0] as it last reached the core
                                               domain; the read keeps [47:32] of the same
                                               value for TIMESTAMP_HIGH
0x00001A   TIMESTAMP_HIGH      R       0       [15:0] timestamp[47:32] kept by the last
                                               TIMESTAMP_LOW read
0x00001B   CLOCK_STATUS        R       --      [0] adc clock lost (the monitor holds the
                                               dac domain), [1] dac clock on the
                                               fallback, [2] last alignment failed,
                                               [3] PLL_ADC locked, [4] adc activity seen
                                               in the last 25 osc cycles, [5] the last
                                               window's rate in range
0x00001C   ADC_SPI             W       0       [23:0] sent on the ADC set-up port and
                                               stored for a resend
0x00001D   DAC_SPI             W       0       [23:0] sent on the DAC set-up port
0x00001E   ADC_RATE            R       0       [19:0] adc cycles in the last window of
                                               2^16 osc cycles, saturating
0x00001F   ADC_SETUP_CLEAR     W       0       [0] writing 1 empties the stored ADC
                                               set-up, 0 does nothing
0x000020   CLOCK_LOSSES        R       0       count
0x000021   ALIGNMENT_FAILURES  R       0       count
0x000022   CAPTURE_OVERRUNS    R       0       count
0x000023   STREAM_UNDERRUNS    R       0       count
0x000024   SETUP_RESENDS       R       0       count of monitor resends that sent at
                                               least one stored word; a resend of an
                                               empty list is not counted
0x000028   TRACE_CONTROL       RW      0       [0] armed: writing 1 arms both sides and
                                               clears their done bits, writing 0 disarms
0x000029   TRACE_FRAME         RW      0       [15:0] frame starts let pass after the
                                               arm before the trace frame; at the arm
0x00002A   TRACE_CHIRP         RW      0       [6:0] trigger within the trace frame,
                                               0 to 127; at the arm
0x00002B   TRACE_PRETRIGGER    RW      0       [11:0] words kept before the trigger,
                                               0 to 4,095; at the arm
0x00002C   TRACE_STATUS        R       0       [0] adc side waiting, [1] adc side done,
                                               [2] dac side waiting, [3] dac side done
0x000040   R0_LOW[o]           RW      0       object o at 0x40 + 8o; R0[31:0]
0x000041   R0_HIGH[o]          RW      0       R0[55:32]
0x000042   V[o]                RW      0       V[31:0]
0x000043   THETA0_LOW[o]       RW      0       THETA0[31:0]
0x000044   THETA0_HIGH[o]      RW      0       [7:0] THETA0[39:32]
0x000045   F[o]                RW      0       F[31:0]
0x100000   MOTION_TABLE        RW      --      0x100000 + 512 s + 2 e + h, scatterer s,
                                               entry e; h = 0 DISP (held), h = 1 AMP
                                               (writes the entry with the held DISP);
                                               [17:0], bits [31:18] of a write ignored
0x200000   TRACE_ADC[i]        R       --      0x200000 + 2 i + h, word i = 0 to 4,095,
                                               oldest first; h = 0 bits [31:0], h = 1
                                               bits [35:32]
0x202000   TRACE_DAC[i]        R       --      0x202000 + 2 i + h, as TRACE_ADC
=========  ==================  ======  ======  ==============================================

The object settings at 0x40 to 0x7F are processing frame start registers.
The motion tables and trace buffers are never cleared, and a word reads
undefined until it has been written.
A motion table access, read or write, is accepted only while processing is
disabled and the sequencer is idle (status 0x02 otherwise) and the core
domain is out of reset (status 0x03 otherwise, checked first). A read of
either half returns that half of the stored entry. A write of the DISP half
only sets the held DISP, and a write of the AMP half writes the whole entry.

A write to a read-only register or a trace buffer, and any access to an
address without a register, is answered with 0x04. Addresses without a
register are 0x0E, 0x0F, 0x25 to 0x27, 0x2D to 0x3F, object words 6 and 7
(0x46 + 8o and 0x47 + 8o), and everything above 0x7F outside the motion
tables (0x100000 to 0x10FFFF) and the trace buffers (0x200000 to 0x203FFF). A
write whose value does not fit the register's field, or lies outside its
stated range, is answered with 0x05 and leaves the register unchanged. The
motion tables are the exception: they take bits [17:0] of a write and ignore
the rest. DOMAIN_RESET, ADC_SPI, ADC_SETUP_CLEAR and DAC_SPI read as zero
with status 0x00.

The ADC set-up is kept as a list of up to eight words, one for each SPI
register address (bits [20:8] of the word). An ADC_SPI write replaces the
stored word with the same address or adds a new one, and a ninth address is
answered with 0x05 and neither sent nor stored. The clock-loss monitor resends
the list in the order in which the addresses were first written.

A trace buffer read is answered with 0x02 while that side's TRACE_STATUS
waiting bit is set. The bit is set from a TRACE_CONTROL write of 1 until the
side is done, and after a write of 0 until the side has stopped. TRACE_FRAME,
TRACE_CHIRP and TRACE_PRETRIGGER take effect at the next arm. TRACE_CONTROL
reads back the last value written, and a write to it while the adc or dac
domain is in reset is answered with 0x03 and changes nothing. A side's reset
clears its waiting bit and keeps its done bit.

A write to ADC_SPI or DAC_SPI sends its 24 bits on that set-up port, most
significant first, in SPI mode 0 at 6.25 MHz (core clock / 8). CS# goes low
one half period before the first rising SCLK and rises one half period
after the last falling SCLK, and MOSI changes on falling SCLK. The write is
answered once the word has started, and a second write to a busy port waits
until the word before it has gone, so words are never lost or overlapped.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one address or
resource, or say that the order is free, with the test that shows it. Where
no test shows the case, the last column says so. The host sends one command
at a time, and the register file finishes each before it takes the next, so
two host commands never meet each other: of two writes to one register the
later one wins, and a block read is answered whole before a write to the
words it reads is taken.

Motion tables
~~~~~~~~~~~~~

=====================================  =================================================  ======================
Requests                               Outcome                                            Shown by
=====================================  =================================================  ======================
A host table access and the            Cannot meet. The access is carried out only        check-host, the
kinematics engine's reads              while CONTROL[1] is clear and the sequencer and    refusals while
                                       the speed bridge are idle, and is answered 0x02    processing runs and
                                       otherwise. The engine reads the tables only for    while the sequencer
                                       a frame being processed, and no frame starts       is busy
                                       processing while CONTROL[1] is clear.
CONTROL[1] cleared while a frame is    The frame finishes with the tables it began        no test
processed, then a table access         with. Accesses are answered 0x02 until the
                                       sequencer and bridge are idle. STATUS[8] falls
                                       with the echo's END report, but after an sdram
                                       reset it falls at once while the bridge still
                                       drains the core, so a 0x02 can follow a
                                       STATUS[8] of 0 for a short time and the host
                                       tries again.
A table access in the first cycles of  The register file sees a core reset two core       check-host shows the
a core reset                           cycles after it asserts. An access in those        0x03 refusal; the
                                       cycles is carried out and answered 0x00. The       first two cycles are
                                       tables are block RAM without a reset and the       not tested
                                       engine is idle in reset, so the access is
                                       correct. Later accesses are answered 0x03 until
                                       the register file sees the reset end.
A DISP write to one entry and an AMP   The held DISP is one register for every entry.     check-host writes
write to another                       An AMP write stores its entry with the DISP last   entries as pairs; the
                                       written to any entry, so the host writes the two   crossed case is not
                                       halves of an entry as a pair, DISP first.          tested
=====================================  =================================================  ======================

SDRAM and frame buffers
~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =================================================  ======================
Requests                               Outcome                                            Shown by
=====================================  =================================================  ======================
Two or more of the four SDRAM ports    The controller chooses the next burst while the    check-sdram (rated,
ready with a burst                     last one precharges: a due refresh first, then     saturated and random
                                       port 0 (capture), port 1 (replay), port 3 (echo    traffic),
                                       write) and port 2 (echo read). The order is        one_chirp_arbitration
                                       fixed, with no ageing, and a burst in progress
                                       is never cut. The order changes only latency,
                                       never data, because the ports never share a
                                       buffer (next row). At the rated load the ports
                                       take 52 % of the cycles (the specification's
                                       SDRAM controller, Efficiency), so every port is
                                       served.
Capture, processing and replay on one  Cannot meet. The sequencer gives each buffer one   the one-holder check
buffer or address                      holder at a time. An input buffer is processed     (protocol tests and
                                       only after its END report, and an echo buffer is   +HOLDER_CHECK), the
                                       granted to the replay only after its END report.   Murphi frame buffer
                                                                                          model
Sequencer events in one core cycle     Taken one a cycle in the order sdram reset, echo   protocol_grant_point,
                                       report, capture report, end of an adc reset,       grant_point
                                       replay ask, processing start, capture grant. An
                                       ask in the cycle of an echo report is answered
                                       with that echo, and an echo reported one cycle
                                       after an ask waits for the next ask.
A skip or end request from the DAC     The reader fetches no later chirp that the         missing_extra,
side and the replay reader's fetches   request names, cuts short a chirp it is reading,   frame_gap_leftover,
                                       and lets words already asked for reach the         latency_fixed (a
                                       replay FIFO. The DAC side drops the same chirps    missed chirp)
                                       whether or not the request has arrived, so the
                                       samples played do not depend on when it
                                       arrives, and the FIFO is never flushed.
=====================================  =================================================  ======================

Settings and frame starts
~~~~~~~~~~~~~~~~~~~~~~~~~

The capture and the DAC side each hold a copy of their settings, taken from
the register file in one core cycle and sent through their own handshake.
A new copy is sent as soon as the last one has been taken, so a write reaches
the adc or dac side within two handshake round trips, well under 1 us. The
core-side settings are latched straight from the register file.

=====================================  =================================================  ======================
Requests                               Outcome                                            Shown by
=====================================  =================================================  ======================
A write of SAMPLES_PER_CHIRP,          A capture frame start latches the copy that the    shape_change
CHIRPS_PER_FRAME, CAPTURE_OFFSET or    adc side holds. Which frame a write within the
CONTROL[0] and a capture frame start   crossing time before a frame start affects is
                                       free. Writes made by separate commands can reach
                                       the adc side in different copies, so a frame
                                       can start with only some of them. To change the
                                       shape as one, the host clears CONTROL[0], writes
                                       the shape and sets CONTROL[0] again. A captured
                                       frame keeps its shape through processing and
                                       replay.
A write of REPLAY_LATENCY or           The same, with the dac side's copy, latched at     shape_change for
CONTROL[2] and a replay frame start    the replay frame start. With CONTROL[2] clear      REPLAY_LATENCY; no
                                       the sequencer also answers asks with "none" at     test changes
                                       once, and a frame that starts with it clear        CONTROL[2] while
                                       outputs zero (the specification's Frames,          frames play
                                       capture and replay, Settings).
A write of FRAME_GAP and a trigger     The adc and dac sides apply a new FRAME_GAP at     error_counters writes
                                       once, each when its copy arrives, so for up to     it in a pause of the
                                       two round trips they can disagree, and a trigger   triggers; no test
                                       in that time can start a frame on one side         writes it while
                                       only. The host changes FRAME_GAP only while the    triggers come
                                       triggers pause for longer than both the old and
                                       the new gap.
A write of GAIN_SHIFT, RATE_RATIO,     echo_core latches them in the cycle of the         no test writes them
OBJECT_ENABLE, T0 or an object         processing start. A write carried out before that  while frames are
setting and a processing start         cycle applies to the frame, and one in that        processed
                                       cycle does not. The host sees a processing start
                                       only as STATUS[8] rising, so settings that must
                                       apply together are written while CONTROL[1] is
                                       clear and STATUS[8] is low.
CONTROL[1] changed while a frame is    Clearing it lets the frame being processed         replay_holds_echo
processed                              finish and starts no other. Setting it starts
                                       the oldest captured frame at the sequencer's
                                       next free cycle.
CONTROL[0] cleared while the capture   The capture finishes a frame under way. A buffer   no test
holds a buffer                         already granted stays with the capture, which
                                       captures nothing into it until CONTROL[0] is set
                                       again, and no further buffer is offered.
=====================================  =================================================  ======================

Trace capture
~~~~~~~~~~~~~

=====================================  =================================================  ======================
Requests                               Outcome                                            Shown by
=====================================  =================================================  ======================
A trace arm and the frame starts and   The arm reaches each side through a handshake.     trace_readout arms in
triggers near it                       Frame starts and triggers seen before it arrives   gaps only; the free
                                       are not counted, so which frame is traced when     case is not tested
                                       the arm is written shortly before a frame start
                                       is free. A side traces whether or not the frame
                                       is captured or replayed.
A trace buffer read and the side       Cannot meet. A read is refused with 0x02 until     trace_readout, check-
writing it                             that side is done or has answered a disarm, and    trace
                                       a done or stopped side writes nothing until the
                                       next arm.
Two TRACE_CONTROL writes close         The later write wins at both sides. An answer to   check-trace
together                               the earlier write is ignored.
A TRACE_CONTROL write and a reset of   Answered 0x03 and nothing changes while the        check-trace (a write
the adc or dac domain                  register file sees the reset. A write in the two   in reset and a reset
                                       core cycles before it sees the reset is answered   while waiting)
                                       0x00 and lost with the side's command handshake,
                                       and a reset after the write disarms that side.
                                       Either way TRACE_STATUS then shows the side
                                       neither waiting nor done, and the host arms
                                       again.
=====================================  =================================================  ======================

Counters and status
~~~~~~~~~~~~~~~~~~~

=====================================  =================================================  ======================
Requests                               Outcome                                            Shown by
=====================================  =================================================  ======================
A host read of a counter in the cycle  The read returns the value before that count,      error_counters reads
it counts                              which the next read shows. A counter is one        counters after the
                                       register read in one core cycle, so a read never   traffic has stopped;
                                       mixes two values. Events of other domains reach    no test reads one as
                                       it three to four core cycles after they happen     it counts
                                       (a pulse crossing), and SKIPPED_CHIRPS,
                                       CAPTURE_OVERRUNS and STREAM_UNDERRUNS add a
                                       whole batch at once after a handshake round
                                       trip.
A counted event and a reset of its     An event still crossing when the adc or dac        no test
source domain                          domain resets is lost with its crossing, so each
                                       counter of that domain can miss what was in
                                       flight (one event, or one batch of skipped
                                       chirps, overruns or underruns). A core reset
                                       loses no count of other domains.
TIMESTAMP_LOW and TIMESTAMP_HIGH       A TIMESTAMP_LOW read keeps bits [47:32] of the     reset_adc reads
                                       same value for the next TIMESTAMP_HIGH read, so    TIMESTAMP_LOW after
                                       the host reads LOW first. The value trails the     an adc reset; no test
                                       adc domain's counter by up to one handshake        compares the halves
                                       round trip (under 0.2 us).
A read of STATUS or CLOCK_STATUS       Each bit crosses through its own synchronizer,     reset_core to
while its bits change                  so one read can show bits from cycles a few        reset_dac poll
                                       apart. ADC_RATE and REPLAY_FRAME cross as whole    STATUS; the clock-
                                       words and never mix two values.                    loss tests read
                                                                                          CLOCK_STATUS
=====================================  =================================================  ======================

Host commands and resets
~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  =================================================  ======================
Requests                               Outcome                                            Shown by
=====================================  =================================================  ======================
A host command while the core, sdram,  Taken and answered, because only the board reset   reset_core,
adc or dac domain is in reset          and a loss of PLL_SYS lock reset the register      reset_sdram,
                                       file (Host protocol). A motion table access        reset_adc, reset_dac
                                       (core) and a TRACE_CONTROL write (adc or dac)      (a read in the first
                                       are answered 0x03, as above. Every other access    cycle after STATUS
                                       is carried out: settings written during the        clears), check-host
                                       reset reach the domain within two handshake        and check-trace
                                       round trips after it ends, the domain's            (0x03)
                                       counters stand still, ADC_SPI and DAC_SPI words
                                       are sent, and the trace buffers can be read.
A DOMAIN_RESET write for a domain      The holds add up: the domain leaves reset when     check-clock-reset
already in reset                       every source has ended. A second write to the      (two domains at once);
                                       same bit while it is held starts its 64 osc        the restart is not
                                       cycles again. A bit written as 0 does nothing.     tested
A usb reset and a command already in   The register file carries the command out, and     usb_stale_answer
the register file                      the bridge drops its answer by its tag. A block
                                       read stops once the next command waits behind
                                       it. Whether a write cut short this way took
                                       effect is free, so the host reads the register
                                       back.
=====================================  =================================================  ======================

Set-up ports
~~~~~~~~~~~~

=====================================  =================================================  ======================
Requests                               Outcome                                            Shown by
=====================================  =================================================  ======================
Two writes to one set-up port          The second waits until the first word has gone,    setup_ports
                                       so words are never lost or overlapped.
An ADC_SPI write and a monitor resend  The write waits until the resend has gone, and     the clock-loss tests
                                       is then sent and stored. A resend asked for        see only whole
                                       while a host word is going out follows it, with    resends; no test
                                       the new word in the list.                          writes during one
An ADC_SETUP_CLEAR write and a resend  The resend stops after the word on its way, and    check-setup-resend
                                       counts in SETUP_RESENDS.
A resend and an empty stored list      No word is sent and SETUP_RESENDS is unchanged.    check-setup-resend
                                       The resend is reported done at once.
=====================================  =================================================  ======================

Host bridge
~~~~~~~~~~~

=========================================  =================================================  ======================
Requests                                   Outcome                                            Shown by
=========================================  =================================================  ======================
A usb reset and a command already in       The register file carries the command out, and     usb_stale_answer
the register file                          the bridge drops its answer by its tag. A block
                                           read stops once the next command waits behind it.
                                           Whether a write cut short this way took effect is
                                           free, so the host reads the register back.
A block read and a write to the words      Cannot meet. The bridge takes the next command     check-host
it reads                                   only after the block's status byte has gone.
A register file reset and a command in     A reset that begins during the command makes the   check-host,
progress                                   bridge answer it with 0x06 in its usual length     sys_reset_alone
                                           and take the next command as usual. Whether the
                                           command took effect before the reset is free, and
                                           the registers hold their reset values. A command
                                           that arrives during the reset waits for its end.
=========================================  =================================================  ======================
