Echo generator units
====================

The design is split into units that meet at the ports below. Every domain has
an active-low reset, asserted asynchronously and released synchronously,
named ``rst_n`` inside the unit. Valid and ready follow the usual rule: a
word moves at a rising edge where both are high, and valid never waits for
ready.

Clock domains
-------------

=========  =========  ====================================================
Domain     Clock      Units
=========  =========  ====================================================
osc        25 MHz     clock_reset
core       50 MHz     echo_core, speed_bridge, frame_sequencer, register_file
sdram      133.3 MHz  sdram_controller, replay_reader
adc        60 MHz     adc_capture
dac        60 MHz     dac_output
usb        60 MHz     host_bridge
=========  =========  ====================================================

Crossings
---------

Every crossing is one of two generic units, and both are reset as one unit
from either side. While either side is in reset, neither side accepts a
transfer.

``cdc_fifo #(WIDTH, ADDRESS_BITS)``, a first-word-fall-through dual-clock
FIFO with Gray-coded pointers::

    input  write_clk, write_rst_n, write_valid;
    input  [WIDTH-1:0] write_data;
    output write_ready;
    output [ADDRESS_BITS:0] write_free;     // words that can still be written
    input  read_clk, read_rst_n, read_enable;   // read_enable pops the head
    output read_valid;
    output [WIDTH-1:0] read_data;           // the head, valid with read_valid
    output [ADDRESS_BITS:0] read_level;     // words that can be read

``cdc_handshake #(WIDTH)``, a request and acknowledge crossing whose data is
held stable while the request is open::

    input  source_clk, source_rst_n, source_valid;
    input  [WIDTH-1:0] source_data;
    output source_ready;
    input  destination_clk, destination_rst_n, destination_ready;
    output destination_valid;
    output [WIDTH-1:0] destination_data;

``pulse_sync`` carries single-cycle event pulses (counter increments) from one
domain to another through a toggle and a ``chip_sync``.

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

SDRAM controller (sdram domain)
-------------------------------

Ports 0 and 3 are write ports fed by the read side of a ``cdc_fifo`` of
66-bit tokens. Ports 1 and 2 are read ports. A read command asks for up to 64
words inside one row, and the client gives it only when it has room for all
of them, because read data cannot be held back::

    input  clk, rst_n;
    // port p = 0, 3: write tokens
    input  write_valid[p];  input [65:0] write_token[p];
    input  [ADDRESS_BITS:0] write_level[p];   output write_pop[p];
    output write_done[p];   output [63:0] write_done_data[p];  // END written
    // port p = 1, 2: reads
    input  read_command_valid[p];  output read_command_ready[p];
    input  [20:0] read_address[p]; input [6:0] read_length[p];  // 1 to 64
    output read_data_valid[p];     output [63:0] read_data[p];
    // SDRAM pins, each registered in its I/O cell

Port 0 has the highest priority, then port 1, then ports 3 and 2. Refresh
goes ahead of all of them when due.

Capture (adc domain)
--------------------

``adc_capture`` takes the deserialized samples, samples the trigger, detects
frames, counts the timestamp and writes capture tokens into the capture FIFO.
It learns its buffer through a grant crossing from the sequencer and reports
events through ``pulse_sync``.

Replay (sdram and dac domains)
------------------------------

``replay_reader`` in the sdram domain asks the sequencer for the next buffer,
reads it chirp by chirp through port 1 and writes HEADER and DATA tokens into
the replay FIFO. ``dac_output`` in the dac domain matches chirps to triggers,
emits the samples through the DDR outputs and sends flush requests back
through a handshake.

Processing (core domain)
------------------------

``frame_sequencer`` owns the five buffers and their descriptors, grants
buffers to the capture, the speed bridge and the replay, and numbers the
frames. ``speed_bridge`` reads an input buffer through port 2, drives
``echo_core`` and writes the echo buffer through port 3.

Host (usb and core domains)
---------------------------

``host_bridge`` runs the FIFO chip's synchronous protocol in the usb domain
and passes commands and responses to ``register_file`` in the core domain
through two ``cdc_fifo`` crossings.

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
chirp at a time with the loaded scenario.
