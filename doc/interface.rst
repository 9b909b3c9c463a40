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
byte and four data bytes, most significant first. An unknown opcode is
answered with status 0x01 and the bridge waits for the next command.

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
WR# low needs OE# high at edges k - 1 and k      the chip has let go of the bus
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

The falling-edge sample leaves 1.18 ns at the chip's pins. The FPGA's clock
insertion delay adds to that window, and the board traces, the input buffer
and the route to the register take from it. The window is an assumed figure
and has not been checked against routed delays. The chip
build takes TXE# in a falling-edge register in its I/O cell. The FPGA build
uses a fabric flip-flop on the inverted clock, because the nextpnr packer
gives an I/O cell's input register the plain clock only.

The bridge drives the bus from the end of each command until its answer has
gone, once OE# has been high for a cycle, and SIWU# pulses once after each
answer.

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
positive pin only. Pins, banks and I/O standards are in the pin table below.

=================  =====  =========  ===============================================
Port               Width  Direction  Use
=================  =====  =========  ===============================================
osc_clk            1      in         25 MHz board oscillator
reset_button_n     1      in         board reset, active low
led                4      out        status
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

Pins and banks
--------------

The pins follow the board. The ADC sits on the left side and the DAC on the
right, both at 2.5 V for LVDS, and the SDRAM and USB FIFO use 3.3 V on the
top and bottom. The design uses 164 of the package's 365 pins (21 LVDS pairs
and 122 single pins), and bank 8 is left to configuration. Every pin, both
pins of each pair included, is listed with its bank, side, pair role,
standard and clock function in fpga/pins.csv, which the LPF follows line by
line.

=====  ======  =====  =========  ==================================================
Bank   Side    VCCIO  Pins used  Contents
=====  ======  =====  =========  ==================================================
0      top     3.3 V  46 of 56   SDRAM byte lanes 0 to 4, reset button
1      top     3.3 V  47 of 48   SDRAM byte lanes 5 to 7, USB FIFO, oscillator,
                                 LEDs
2      right   2.5 V  17 of 48   DAC data 0 to 6, DAC set-up port
3      right   2.5 V  16 of 64   DAC clock, DAC data 7 to 13
4      bottom  3.3 V  22 of 24   SDRAM clocks, address and command
6      left    --     0 of 64    unused
7      left    2.5 V  16 of 48   ADC pairs, ADC set-up port, chirp trigger
8      bottom  --     0 of 13    configuration
=====  ======  =====  =========  ==================================================

A few placements follow from the device rather than from the board:

* A true LVDS output driver exists only on the A pin of an A/B pair in the
  left and right banks (2, 3, 6 and 7). The top and bottom banks offer only
  emulated LVDS, so the DAC's 15 pairs are A/B pairs in banks 2 and 3, with
  the DAC clock in the middle.
* An LVDS input is placed on the true pin of its pair (A or C), which is also
  the only place where the 7:1 input deserializer fits. The ADC pairs use the
  on-chip 100 ohm termination.
* The ADC bit clock (DCO) is on PCLKT7_1, a clock pin that reaches both the
  bank 7 edge clock and the reference of PLL_UL (PLL_ADC). PCLKT7_0 is left
  free as the alternative site.
* The oscillator is on URC_GPLL1T_IN, the dedicated input of PLL_UR
  (PLL_SYS). PLL_FALLBACK takes it over the global network.
* The USB FIFO's CLKOUT is on PCLKT1_0, which drives a primary clock
  directly.
* On this package the bottom side has only bank 4 (24 pins at its right end)
  besides the configuration bank, so the SDRAM's 22 address, command and clock
  pins fill it almost completely. A byte lane (8 DQ and their DQM) is never
  split between banks.

Every SDRAM pin is registered in its I/O cell. The data lanes on the top and
the address pins on the bottom are the full height of the die apart, so the
controller keeps a further register stage beside each side.

=================  ========================================================  ==============  ==============
Port               Pins, bit 0 first                                         Bank            Standard
=================  ========================================================  ==============  ==============
osc_clk            B29                                                       1, top          LVCMOS33
reset_button_n     E16                                                       0, top          LVCMOS33
led                A28 A29 A30 A31                                           1, top          LVCMOS33
adc_dco            N6/N7                                                     7, left         LVDS input
adc_fco            K6/K7                                                     7, left         LVDS input
adc_data           K5/L4 H6/H5 L2/L3 J4/K4                                   7, left         LVDS input
adc_spi_csn        K2                                                        7, left         LVCMOS25
adc_spi_sclk       J1                                                        7, left         LVCMOS25
adc_spi_mosi       K1                                                        7, left         LVCMOS25
chirp_trigger      L1                                                        7, left         LVCMOS25
dac_clk            P28/P29                                                   3, right        LVDS output
dac_data           H31/H30 K31/J32 L31/L30 H27/H28 K27/K26 N30/N29 N27/N26   2 and 3, right  LVDS output
                   R27/T27 R29/T28 U29/V29 P31/P30 N32/P32 R32/T31 T32/U32
dac_spi_csn        F32                                                       2, right        LVCMOS25
dac_spi_sclk       H32                                                       2, right        LVCMOS25
dac_spi_mosi       J30                                                       2, right        LVCMOS25
sdram_clk          AL30 AK31                                                 4, bottom       LVCMOS33
sdram_cke          AG30                                                      4, bottom       LVCMOS33
sdram_cs_n         AK29                                                      4, bottom       LVCMOS33
sdram_ras_n        AK30                                                      4, bottom       LVCMOS33
sdram_cas_n        AH32                                                      4, bottom       LVCMOS33
sdram_we_n         AG32                                                      4, bottom       LVCMOS33
sdram_ba           AH28 AH30                                                 4, bottom       LVCMOS33
sdram_a            AM28 AM29 AL28 AK28 AK32 AJ32 AM30 AJ31 AM31 AL32 AG28    4, bottom       LVCMOS33
                   AG29 AJ28
sdram_dqm          D7 A8 B10 D13 F15 D22 A24 F25                             0 and 1, top    LVCMOS33
sdram_dq           A2 A3 A4 A5 C7 B7 A7 F8 E8 D8 C8 B8 F9 D9 C9 A9 F10 E10   0 and 1, top    LVCMOS33
                   D10 C10 A10 F11 E11 D11 C11 B11 A11 F13 C13 A13 F14 E14
                   D14 C14 B14 A14 D15 C15 A15 F16 F20 A22 B22 C22 E22 F22
                   A23 B23 C23 D23 E23 F23 C24 D24 F24 A25 B25 C25 D25 E25
                   A26 B26 C26 D26
usb_clkout         A18                                                       1, top          LVCMOS33
usb_data           E17 F17 C18 D18 F18 A19 B19 C19                           1, top          LVCMOS33
usb_rxf_n          D19                                                       1, top          LVCMOS33
usb_txe_n          E19                                                       1, top          LVCMOS33
usb_rd_n           F19                                                       1, top          LVCMOS33
usb_wr_n           A20                                                       1, top          LVCMOS33
usb_oe_n           C20                                                       1, top          LVCMOS33
usb_siwu_n         D20                                                       1, top          LVCMOS33
=================  ========================================================  ==============  ==============

Clocks and resets
-----------------

Four clocks enter the device and PLLs make the rest. PLL_SYS (PLL_UR) runs
from the oscillator with its VCO at 400 MHz and gives the core and SDRAM
clocks. PLL_ADC (PLL_UL) locks to the ADC bit clock, dividing it by 7 at its
reference and by 2 in its feedback (VCO 420 MHz), so the DAC clock is
phase-locked to the ADC. PLL_FALLBACK (PLL_LR) runs from the oscillator
(VCO 600 MHz) and stands in for PLL_ADC when the ADC clock is lost. The DAC
clock and its quarter-period copy, which forwards the clock to the DAC, each
pass a glitch-free clock mux that selects PLL_ADC or PLL_FALLBACK. nextpnr
places each PLL next to its reference pin, which gives these sites.

The LPF constrains the four input clocks, and nextpnr derives every other
clock from them through the PLLs, the edge clock divider and the clock
muxes.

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

The board reset comes from reset_button_n and from power-up, when every
synchronizer starts asserted. It is synchronized in the osc domain and resets
everything, the configuration registers included.

Each of the five domains (core, sdram, adc, dac, usb) has its own reset. It is
asserted asynchronously, released synchronously by a two-stage synchronizer
on the domain's own clock, and held while any of its sources below is
active. A DOMAIN_RESET write holds the domain for 64 osc cycles, counted in
the osc domain.

======  ==========================================================================
Domain  Held in reset by
======  ==========================================================================
core    board reset, PLL_SYS unlocked, DOMAIN_RESET[0]
sdram   board reset, PLL_SYS unlocked, DOMAIN_RESET[1]
adc     board reset, PLL_ADC unlocked, DOMAIN_RESET[2], the clock-loss monitor
dac     board reset, PLL_ADC unlocked, DOMAIN_RESET[3], the clock-loss monitor
usb     board reset
======  ==========================================================================

The register file runs on the core clock and takes only the board reset and
the loss of PLL_SYS lock, so a core reset leaves the registers, counters and
host access intact. It
reports each domain's reset in STATUS and answers an access that needs a
domain in reset with status 0x03.

The clock-loss monitor runs in the osc domain (the specification's Lost
clock section). After the board reset it holds the adc domain until PLL_ADC
is locked and the dac domain until the capture has also held word
alignment. During every loss it holds both, for at least 10.49 ms each time.
While it holds the dac domain the DAC clocks run from PLL_FALLBACK, so
dac_clk never stops and dac_data is zero. The clock muxes switch only while
the dac domain is held.

Register map
------------

All registers are 32 bits wide on the bus, with unused high bits reading as
zero. Configuration registers are cleared only by the board reset. "Frame
start" means the start of the next frame seen by the capture, processing or
replay, as listed.

=========  ==================  ======  ======  ==============================================
Address    Name                Access  Reset   Field and when a write takes effect
=========  ==================  ======  ======  ==============================================
0x000000   ID                  R       0x4A52  constant
0x000001   CONTROL             RW      0       [0] capture enable, [1] processing enable,
                                               [2] replay enable; at once
0x000002   STATUS              R       0       [0] core, [1] sdram, [2] adc, [3] dac,
                                               [4] usb in reset; [8] processing busy
0x000003   SAMPLES_PER_CHIRP   RW      2400    [11:0], 1 to 2,400; capture frame start
0x000004   CHIRPS_PER_FRAME    RW      128     [7:0], 1 to 128; capture frame start
0x000005   CAPTURE_OFFSET      RW      0       [15:0]; capture frame start
0x000006   FRAME_GAP           RW      6000    [23:0] samples, 1 or more; frame detection,
                                               at once
0x000007   REPLAY_LATENCY      RW      0       [15:0] dac cycles; replay frame start
0x000008   GAIN_SHIFT          RW      17      [5:0]; processing frame start
0x000009   RATE_RATIO          RW      0       [23:0] fs/f0 x 2^34; processing frame start
0x00000A   OBJECT_ENABLE       RW      0       [7:0]; processing frame start
0x00000B   T0_LOW              RW      0       T0[31:0]; processing frame start
0x00000C   T0_HIGH             RW      0       [15:0] T0[47:32]; processing frame start
0x00000D   DOMAIN_RESET        W       0       [0] core, [1] sdram, [2] adc, [3] dac: writing 1
                                               holds that domain in reset for 64 osc cycles
0x000010   FRAMES_CAPTURED     R       0       count
0x000011   FRAMES_PROCESSED    R       0       count
0x000012   FRAMES_REPLAYED     R       0       count
0x000013   EARLY_TRIGGERS      R       0       count
0x000014   INCOMPLETE_FRAMES   R       0       count
0x000015   EXTRA_TRIGGERS      R       0       count
0x000016   SATURATED_SAMPLES   R       0       count
0x000017   SKIPPED_CHIRPS      R       0       count of triggers answered with zero
0x000018   REPLAY_FRAME        R       0       [15:0] frame number being replayed
0x000019   TIMESTAMP_LOW       R       0       timestamp[31:0], sampled at the read
0x00001A   TIMESTAMP_HIGH      R       0       [15:0] timestamp[47:32], same sample
0x00001B   CLOCK_STATUS        R       0       [0] adc clock lost (the monitor holds the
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
0x00001F   ADC_SETUP_CLEAR     W       0       writing 1 empties the stored ADC set-up
0x000020   CLOCK_LOSSES        R       0       count
0x000021   ALIGNMENT_FAILURES  R       0       count
0x000022   CAPTURE_OVERRUNS    R       0       count
0x000023   STREAM_UNDERRUNS    R       0       count
0x000024   SETUP_RESENDS       R       0       count of stored ADC set-ups resent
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
                                               (writes the entry with the held DISP)
0x200000   TRACE_ADC[i]        R       --      0x200000 + 2 i + h, word i = 0 to 4,095,
                                               oldest first; h = 0 bits [31:0], h = 1
                                               bits [35:32]
0x202000   TRACE_DAC[i]        R       --      0x202000 + 2 i + h, as TRACE_ADC
=========  ==================  ======  ======  ==============================================

The object settings at 0x40 to 0x7F are processing frame start registers.
A motion table access, read or write, is accepted only while processing is
disabled and the sequencer is idle (status 0x02 otherwise) and the core
domain is out of reset (status 0x03 otherwise, checked first). A read of
either half returns that half of the stored entry. A write of the DISP half
only sets the held DISP, and a write of the AMP half writes the whole entry.

A write to a read-only register, or to an address without a register, is
answered with 0x04. A write whose value does not fit the register's field,
or lies outside its stated range, is answered with 0x05 and leaves the
register unchanged. DOMAIN_RESET, ADC_SPI, ADC_SETUP_CLEAR and DAC_SPI read
as zero.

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

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free.

=========================================  ====================================================
Requests                                   Outcome
=========================================  ====================================================
Host motion table write and a kinematics   Cannot meet. A table write is refused with status
read of the same table                     0x02 unless processing is disabled and the
                                           sequencer is idle, and the engine reads tables only
                                           while a frame is processed.
Capture, processing and replay on one      Cannot meet. The sequencer gives each buffer one
buffer                                     owner at a time. An input buffer is processed only
                                           after its END report, and an echo buffer is granted
                                           to the replay only after its END report.
The four SDRAM ports                       Refresh first, then port 0 (capture), port 1
                                           (replay), port 3 (echo write) and port 2 (echo
                                           read). A burst in progress is never cut.
Register write in the cycle of a frame     The write lands in the register first. A setting
start that latches it                      latched at a frame start takes the value the
                                           register held one core cycle before the frame start
                                           crossed into the latching domain. Which frame a
                                           write that close to a frame start affects is
                                           therefore free, and the host must not rely on it.
A flush request and a replay fetch in      The replay reader finishes the SDRAM burst in
flight                                     flight, then drops it with the FIFO, which is reset
                                           as one unit, and resumes at the chirp that the
                                           flush names.
Two writes to one register                 The later write wins, one command at a time.
=========================================  ====================================================

=========================================  ====================================================
Requests                                   Outcome
=========================================  ====================================================
Trace arm and a frame start or trigger     The arm reaches each side through a handshake.
near it                                    Frame starts and triggers seen before it arrives are
                                           not counted, so which frame is traced when the arm
                                           is written during the gap before it is free.
Trace buffer read and the side writing it  Cannot meet. A read is refused with 0x02 until that
                                           side is done or has answered a disarm, and a done
                                           or stopped side writes nothing until the next arm.
Two TRACE_CONTROL writes close together    The later write wins at both sides. An answer to the
                                           earlier write is ignored.
TRACE_CONTROL write and a reset of the     Answered with 0x03 while the domain is in reset. A
adc or dac domain                          reset after the write disarms that side.
ADC_SPI write and a monitor resend         The write waits until the resend has gone, and is
                                           then sent and stored.
=========================================  ====================================================

=========================================  ====================================================
Requests                                   Outcome
=========================================  ====================================================
A usb reset and a command already in the   The register file carries the command out, and the
register file                              bridge drops its answer by its tag. A block read
                                           stops once the next command waits behind it. Whether
                                           a write cut short this way took effect is free, so
                                           the host reads the register back.
A block read and a write to the words it   Cannot meet. The bridge takes the next command only
reads                                      after the block's status byte has gone.
A register file reset and a command in     A reset that begins during the command makes the
progress                                   bridge answer it with 0x06 in its usual length and
                                           take the next command as usual. Whether the command
                                           took effect before the reset is free, and the
                                           registers hold their reset values. A command that
                                           arrives during the reset waits for its end.
=========================================  ====================================================
