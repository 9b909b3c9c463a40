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
last word, the first non-zero status of any word or 0x00.

======  =====================================================================
Status  Meaning
======  =====================================================================
0x00    done
0x01    unknown opcode
0x02    refused: a motion table write while processing runs
0x03    refused: the logic behind the address is in reset
0x04    no register at this address
0x05    value out of range, register unchanged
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
0x000040   R0_LOW[o]           RW      0       object o at 0x40 + 8o; R0[31:0]
0x000041   R0_HIGH[o]          RW      0       R0[55:32]
0x000042   V[o]                RW      0       V[31:0]
0x000043   THETA0_LOW[o]       RW      0       THETA0[31:0]
0x000044   THETA0_HIGH[o]      RW      0       [7:0] THETA0[39:32]
0x000045   F[o]                RW      0       F[31:0]
0x100000   MOTION_TABLE        RW      --      0x100000 + 512 s + 2 e + h, scatterer s,
                                               entry e; h = 0 DISP (held), h = 1 AMP
                                               (writes the entry with the held DISP)
=========  ==================  ======  ======  ==============================================

The object settings at 0x40 to 0x7F are processing frame start registers.
A motion table write is accepted only while processing is disabled and the
sequencer is idle. A read of either half returns that half of the stored
entry.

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

The trace capture is not built yet. Its arm request against a trigger in the
same cycle will be specified with it.
