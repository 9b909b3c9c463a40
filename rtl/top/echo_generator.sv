// Echo generator chip top.
// The ADC stream is captured into SDRAM in the adc domain, processed frame by frame by the
// echo core in the core domain and replayed to the DAC in the dac domain. Every crossing
// between domains is a cdc_fifo, cdc_handshake or pulse_sync instance in this file, apart
// from the settings handshakes inside adc_capture and dac_output and the trace command,
// report and ring crossings inside trace_capture.
module echo_generator (
  input  logic        osc_clk,
  input  logic        reset_button_n,
  output logic [3:0]  led,

  input  logic        adc_dco,
  input  logic        adc_fco,
  input  logic [3:0]  adc_data,
  output logic        adc_spi_csn,
  output logic        adc_spi_sclk,
  output logic        adc_spi_mosi,
  input  logic        chirp_trigger,

  output logic        dac_clk,
  output logic [13:0] dac_data,
  output logic        dac_spi_csn,
  output logic        dac_spi_sclk,
  output logic        dac_spi_mosi,

  output logic [1:0]  sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [7:0]  sdram_dqm,
  inout  wire  [63:0] sdram_dq,

  input  logic        usb_clkout,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  localparam int CAPTURE_FIFO_BITS = 9;
  localparam int REPLAY_FIFO_BITS = 9;
  localparam int ECHO_FIFO_BITS = 7;
  localparam int READ_FIFO_BITS = 7;

  // Clocks and resets
  logic core_clock, sdram_clock, adc_clock, dac_clock, dac_clock_90;
  logic osc_rst_n, adc_receiver_rst_n, adc_receiver_stop, adc_board_rst_n, adc_timestamp_enable;
  logic register_rst_n, core_rst_n, sdram_rst_n, adc_rst_n, dac_rst_n, usb_rst_n;
  logic [4:0] domain_in_reset;
  logic [3:0] domain_reset_toggle;
  logic adc_pll_lock;
  logic sdram_pin_clock;
  logic loss_hold_adc, loss_hold_dac, select_fallback, fallback_immediate;

  clock_reset clocks (
    .osc_clk, .reset_button_n, .adc_reference(adc_dco), .adc_clk(adc_clock),
    .usb_clk(usb_clkout), .domain_reset_toggle,
    .loss_hold_adc, .loss_hold_dac, .select_fallback, .fallback_immediate,
    .core_clk(core_clock), .sdram_clk(sdram_clock), .sdram_read_clk(sdram_pin_clock),
    .dac_clk(dac_clock), .dac_clk_90(dac_clock_90),
    .osc_rst_n, .adc_receiver_rst_n, .adc_receiver_stop, .adc_board_rst_n, .adc_timestamp_enable,
    .register_rst_n, .core_rst_n, .sdram_rst_n, .adc_rst_n, .dac_rst_n, .usb_rst_n,
    .domain_in_reset, .adc_pll_lock, .fallback_pll_lock()
  );

  // Settings from the register file
  logic        capture_enable, processing_enable, replay_enable;
  logic [11:0] samples_per_chirp;
  logic [7:0]  chirps_per_frame;
  logic [15:0] capture_offset;
  logic [23:0] frame_gap;
  logic [15:0] replay_latency;
  logic [5:0]  gain_shift;
  logic [23:0] rate_ratio;
  logic [7:0]  object_enable;
  logic [47:0] t0;
  logic [8*56-1:0] r0;
  logic [8*32-1:0] v, f;
  logic [8*40-1:0] theta0;

  // Host access (usb and core)
  logic        host_command_valid, host_command_ready, host_response_valid, host_response_pop;
  logic [57:0] host_command_data;
  logic [39:0] host_response_data;
  logic        register_command_valid, register_command_pop;
  logic        register_response_valid, register_response_ready;
  logic [57:0] register_command_data;
  logic [39:0] register_response_data;

  // Host command tags: each command's tag rides through both crossings with it, and the
  // bridge keeps its tag counter through a usb reset, clearing it only with the register file.
  // The register file's reset reaches the counter through a synchronizer, so that the rest
  // of the bridge never sees the tag clear between two usb edges.
  logic [7:0] host_command_tag, host_response_tag, register_command_tag, register_response_tag;
  logic       host_tag_rst_n;

  chip_sync #(.WIDTH(1)) register_reset_into_usb (
    .clk(usb_clkout), .rst_n(usb_rst_n), .d(register_rst_n), .q(host_tag_rst_n)
  );

  host_bridge host (
    .clk(usb_clkout), .rst_n(usb_rst_n),
    .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .command_valid(host_command_valid), .command_data(host_command_data),
    .command_ready(host_command_ready),
    .response_valid(host_response_valid), .response_data(host_response_data),
    .response_pop(host_response_pop),
    .tag_rst_n(host_tag_rst_n), .command_tag(host_command_tag), .response_tag(host_response_tag)
  );

  cdc_fifo #(.WIDTH(66), .ADDRESS_BITS(4)) command_crossing (
    .write_clk(usb_clkout), .write_rst_n(usb_rst_n), .write_valid(host_command_valid),
    .write_data({host_command_tag, host_command_data}), .write_ready(host_command_ready),
    .write_free(),
    .read_clk(core_clock), .read_rst_n(register_rst_n), .read_enable(register_command_pop),
    .read_valid(register_command_valid), .read_data({register_command_tag, register_command_data}),
    .read_level()
  );

  cdc_fifo #(.WIDTH(48), .ADDRESS_BITS(4)) response_crossing (
    .write_clk(core_clock), .write_rst_n(register_rst_n), .write_valid(register_response_valid),
    .write_data({register_response_tag, register_response_data}),
    .write_ready(register_response_ready), .write_free(),
    .read_clk(usb_clkout), .read_rst_n(usb_rst_n), .read_enable(host_response_pop),
    .read_valid(host_response_valid), .read_data({host_response_tag, host_response_data}),
    .read_level()
  );

  logic [6:0]  events;
  logic [7:0]  skipped_chirps_added;
  logic [7:0]  capture_overruns_added, stream_underruns_added;
  logic [15:0] replay_frame_core;
  logic [47:0] timestamp_core;
  logic        processing_busy, sequencer_idle;
  logic        table_write, table_read;
  logic [14:0] table_address;
  logic [35:0] table_write_data, table_read_data;

  // Trace capture settings, status and buffer reads (core)
  logic        trace_arm, trace_disarm;
  logic [15:0] trace_frame;
  logic [6:0]  trace_chirp;
  logic [11:0] trace_pretrigger, trace_read_index;
  logic [3:0]  trace_status;
  logic [1:0]  trace_read;
  logic [35:0] trace_adc_data, trace_dac_data;
  logic [5:0]  clock_status_core;
  logic [19:0] adc_rate_core;
  logic        clock_lost_core, alignment_failed_core, resend_request_core, resend_done_core;

  register_file registers (
    .clk(core_clock), .rst_n(register_rst_n),
    .command_valid(register_command_valid), .command_data(register_command_data),
    .command_pop(register_command_pop),
    .response_valid(register_response_valid), .response_data(register_response_data),
    .response_ready(register_response_ready),
    .domain_in_reset, .processing_busy, .sequencer_idle,
    .capture_enable, .processing_enable, .replay_enable, .samples_per_chirp, .chirps_per_frame,
    .capture_offset, .frame_gap, .replay_latency, .gain_shift, .rate_ratio, .object_enable,
    .t0, .r0, .v, .theta0, .f, .domain_reset_toggle,
    .events, .skipped_chirps_added, .replay_frame(replay_frame_core), .timestamp(timestamp_core),
    .adc_spi_csn, .adc_spi_sclk, .adc_spi_mosi, .dac_spi_csn, .dac_spi_sclk, .dac_spi_mosi,
    .table_write, .table_read, .table_address, .table_write_data, .table_read_data,
    .trace_arm, .trace_disarm, .trace_frame, .trace_chirp, .trace_pretrigger, .trace_status,
    .trace_read, .trace_read_index, .trace_adc_data, .trace_dac_data,
    .command_tag(register_command_tag), .response_tag(register_response_tag),
    .capture_overruns_added, .stream_underruns_added,
    .clock_status(clock_status_core), .adc_rate(adc_rate_core), .clock_lost(clock_lost_core),
    .alignment_failed(alignment_failed_core), .adc_setup_resend(resend_request_core),
    .adc_setup_resent(resend_done_core)
  );

  // ADC receiver and capture (adc)
  logic [6:0]      adc_frame_word;
  logic [3:0][6:0] adc_data_word;
  logic            adc_align, adc_aligned;
  logic [47:0]     timestamp;

  chip_lvds_rx7 #(.LANES(4)) adc_receiver (
    .bit_clk(adc_dco), .frame_in(adc_fco), .data_in(adc_data), .rst_n(adc_receiver_rst_n),
    .stop(adc_receiver_stop), .align(adc_align), .clk_out(adc_clock), .frame_word(adc_frame_word),
    .data_word(adc_data_word)
  );

  logic        capture_grant_valid, capture_grant_ready;
  logic [2:0]  capture_grant_buffer;
  logic        capture_token_valid, capture_token_ready;
  logic [65:0] capture_token;
  logic        early_trigger, incomplete_frame, extra_trigger, capture_overrun;

  // The capture drops its buffer while the sdram or core domain is in reset
  logic adc_sees_sdram_reset, adc_sees_core_reset, capture_fifo_rst_n;

  chip_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) resets_into_adc (
    .clk(adc_clock), .rst_n(adc_rst_n), .d({!sdram_rst_n, !core_rst_n}),
    .q({adc_sees_sdram_reset, adc_sees_core_reset})
  );

  logic [27:0] adc_trace_sample;
  logic        adc_trace_trigger, adc_trace_window, adc_trace_frame_start;

  adc_capture capture (
    .clk(adc_clock), .rst_n(adc_rst_n), .board_rst_n(adc_board_rst_n),
    .sdram_in_reset(adc_sees_sdram_reset), .core_in_reset(adc_sees_core_reset),
    .fifo_rst_n(capture_fifo_rst_n),
    .data_word(adc_data_word), .frame_word(adc_frame_word), .align(adc_align),
    .aligned(adc_aligned), .chirp_trigger, .timestamp_enable(adc_timestamp_enable), .timestamp,
    .core_clk(core_clock), .core_rst_n(register_rst_n), .capture_enable, .samples_per_chirp,
    .chirps_per_frame, .capture_offset, .frame_gap,
    .grant_valid(capture_grant_valid), .grant_ready(capture_grant_ready),
    .grant_buffer(capture_grant_buffer),
    .token_valid(capture_token_valid), .token_ready(capture_token_ready),
    .token_data(capture_token),
    .early_trigger, .incomplete_frame, .extra_trigger, .capture_overrun,
    .trace_sample(adc_trace_sample), .trace_trigger(adc_trace_trigger),
    .trace_window(adc_trace_window), .trace_frame_start(adc_trace_frame_start)
  );

  // Frame sequencer, speed bridge and echo core (core)
  logic        grant_rst_n;
  logic        sequencer_grant_valid, sequencer_grant_ready;
  logic [2:0]  sequencer_grant_buffer;
  logic        capture_report_valid, capture_report_ready;
  logic [63:0] capture_report;
  logic        echo_report_valid, echo_report_ready;
  logic [63:0] echo_report;
  logic        process_start, process_abort, bridge_idle;
  logic [2:0]  process_input, process_echo;
  logic [63:0] process_descriptor;
  logic        ask_valid_core, ask_ready_core;
  logic        replay_grant_valid_core, replay_grant_ready_core;
  logic [39:0] replay_grant_core;
  logic        frame_captured, frame_processed;

  frame_sequencer sequencer (
    .clk(core_clock), .rst_n(core_rst_n), .board_rst_n(register_rst_n),
    .sdram_in_reset(domain_in_reset[1]), .adc_in_reset(domain_in_reset[2]),
    .capture_enable, .processing_enable, .replay_enable,
    .grant_rst_n, .grant_valid(sequencer_grant_valid), .grant_ready(sequencer_grant_ready),
    .grant_buffer(sequencer_grant_buffer),
    .capture_report_valid, .capture_report_ready, .capture_report_data(capture_report),
    .process_start, .process_abort, .process_input, .process_echo, .process_descriptor,
    .bridge_idle,
    .echo_report_valid, .echo_report_ready, .echo_report_data(echo_report),
    .ask_valid(ask_valid_core), .ask_ready(ask_ready_core),
    .replay_grant_valid(replay_grant_valid_core), .replay_grant_ready(replay_grant_ready_core),
    .replay_grant_data(replay_grant_core),
    .frame_captured, .frame_processed, .processing_busy, .sequencer_idle, .protocol_error()
  );

  logic        read_command_valid, read_command_ready, read_data_valid, read_data_pop;
  logic [20:0] read_address;
  logic [6:0]  read_length;
  logic [63:0] read_data;
  logic        echo_token_valid, echo_token_ready;
  logic [65:0] echo_token;
  logic        core_frame_start, chirp_valid, chirp_ready, in_valid, in_ready;
  logic        out_valid, out_ready, out_last, saturated;
  logic [47:0] chirp_timestamp;
  logic [11:0] chirp_samples;
  logic [27:0] in_sample, out_sample;

  speed_bridge #(.READ_FIFO_WORDS(2 ** READ_FIFO_BITS)) bridge (
    .clk(core_clock), .rst_n(core_rst_n),
    .start(process_start), .cancel(process_abort), .input_buffer(process_input),
    .echo_buffer(process_echo), .descriptor(process_descriptor), .idle(bridge_idle),
    .read_command_valid, .read_command_ready, .read_address, .read_length,
    .read_data_valid, .read_data_pop, .read_data,
    .core_frame_start, .chirp_valid, .chirp_ready, .chirp_timestamp, .chirp_samples,
    .in_valid, .in_ready, .in_sample, .out_valid, .out_ready, .out_sample, .out_last,
    .token_valid(echo_token_valid), .token_ready(echo_token_ready), .token(echo_token)
  );

  echo_core core (
    .clk(core_clock), .rst_n(core_rst_n),
    .frame_start(core_frame_start), .gain_shift, .rate_ratio, .object_enable, .t0, .r0, .v,
    .theta0, .f,
    .table_write, .table_read, .table_address, .table_write_data, .table_read_data,
    .chirp_valid, .chirp_ready, .chirp_timestamp, .chirp_samples,
    .in_valid, .in_ready, .in_sample, .out_valid, .out_ready, .out_sample, .out_last,
    .saturated, .busy()
  );

  // SDRAM controller and pins (sdram)
  logic        port0_valid, port0_pop, port0_done;
  logic [65:0] port0_token;
  logic [63:0] port0_done_data;
  logic        port1_command_valid, port1_command_ready, port1_data_valid;
  logic [20:0] port1_address;
  logic [6:0]  port1_length;
  logic [63:0] port1_data;
  logic        port2_command_valid, port2_command_ready, port2_data_valid;
  logic [27:0] port2_command;
  logic [63:0] port2_data;
  logic        port3_valid, port3_pop, port3_done;
  logic [65:0] port3_token;
  logic [63:0] port3_done_data;
  logic        sdram_clock_enable, sdram_clock_running;

  // Each write port drops its staged words while the write side of its token
  // FIFO is in reset, because the buffer they belong to has been freed
  logic sdram_sees_capture_reset, sdram_sees_core_reset;

  chip_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) resets_into_sdram (
    .clk(sdram_clock), .rst_n(sdram_rst_n), .d({!capture_fifo_rst_n, !core_rst_n}),
    .q({sdram_sees_capture_reset, sdram_sees_core_reset})
  );

  sdram_controller memory (
    .clk(sdram_clock), .rst_n(sdram_rst_n),
    .port0_write_valid(port0_valid), .port0_write_token(port0_token),
    .port0_write_pop(port0_pop), .port0_write_done(port0_done),
    .port0_write_done_data(port0_done_data), .port0_flush(sdram_sees_capture_reset),
    .port1_read_command_valid(port1_command_valid),
    .port1_read_command_ready(port1_command_ready),
    .port1_read_address(port1_address), .port1_read_length(port1_length),
    .port1_read_data_valid(port1_data_valid), .port1_read_data(port1_data),
    .port2_read_command_valid(port2_command_valid),
    .port2_read_command_ready(port2_command_ready),
    .port2_read_address(port2_command[27:7]), .port2_read_length(port2_command[6:0]),
    .port2_read_data_valid(port2_data_valid), .port2_read_data(port2_data),
    .port3_write_valid(port3_valid), .port3_write_token(port3_token),
    .port3_write_pop(port3_pop), .port3_write_done(port3_done),
    .port3_write_done_data(port3_done_data), .port3_flush(sdram_sees_core_reset),
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq, .sdram_clock_enable
  );

  // The SDRAM clocks leave through DDR registers so they keep the phase of the address pins
  // The forwarded clock runs 2.8 ns behind the controller's, which centres the
  // command and write data at the parts and the read data at the DQ input registers.
  // The DDR cell has no reset and stops on the controller's enable, so a reset
  // never cuts a clock pulse short. The enable crosses to sdram_pin through a
  // synchronizer, because a plain register would have only the 2.81 ns between
  // the clock edges.
  chip_sync #(.WIDTH(1)) sdram_clock_gate (
    .clk(sdram_pin_clock), .rst_n(1'b1), .d(sdram_clock_enable), .q(sdram_clock_running)
  );

  chip_ddr_out #(.WIDTH(2)) sdram_clock_pins (
    .clk(sdram_pin_clock), .rst_n(1'b1), .d_rise({2{sdram_clock_running}}), .d_fall(2'b00),
    .q(sdram_clk)
  );

  // Capture stream (adc to sdram and core)
  cdc_handshake #(.WIDTH(3)) capture_grant_crossing (
    .source_clk(core_clock), .source_rst_n(grant_rst_n), .source_valid(sequencer_grant_valid),
    .source_data(sequencer_grant_buffer), .source_ready(sequencer_grant_ready),
    .destination_clk(adc_clock), .destination_rst_n(adc_rst_n),
    .destination_ready(capture_grant_ready), .destination_valid(capture_grant_valid),
    .destination_data(capture_grant_buffer)
  );

  cdc_fifo #(.WIDTH(66), .ADDRESS_BITS(CAPTURE_FIFO_BITS)) capture_crossing (
    .write_clk(adc_clock), .write_rst_n(capture_fifo_rst_n), .write_valid(capture_token_valid),
    .write_data(capture_token), .write_ready(capture_token_ready), .write_free(),
    .read_clk(sdram_clock), .read_rst_n(sdram_rst_n), .read_enable(port0_pop),
    .read_valid(port0_valid), .read_data(port0_token), .read_level()
  );

  cdc_fifo #(.WIDTH(64), .ADDRESS_BITS(2)) capture_report_crossing (
    .write_clk(sdram_clock), .write_rst_n(sdram_rst_n), .write_valid(port0_done),
    .write_data(port0_done_data), .write_ready(), .write_free(),
    .read_clk(core_clock), .read_rst_n(core_rst_n), .read_enable(capture_report_ready),
    .read_valid(capture_report_valid), .read_data(capture_report), .read_level()
  );

  logic        timestamp_arrived;
  logic [47:0] timestamp_crossed;

  cdc_handshake #(.WIDTH(48)) timestamp_crossing (
    .source_clk(adc_clock), .source_rst_n(adc_board_rst_n), .source_valid(1'b1),
    .source_data(timestamp), .source_ready(),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_ready(1'b1), .destination_valid(timestamp_arrived),
    .destination_data(timestamp_crossed)
  );

  always_ff @(posedge core_clock or negedge register_rst_n)
    if (!register_rst_n) timestamp_core <= '0;
    else if (timestamp_arrived) timestamp_core <= timestamp_crossed;

  // Processing streams (core and sdram)
  cdc_fifo #(.WIDTH(28), .ADDRESS_BITS(2)) read_command_crossing (
    .write_clk(core_clock), .write_rst_n(core_rst_n), .write_valid(read_command_valid),
    .write_data({read_address, read_length}), .write_ready(read_command_ready), .write_free(),
    .read_clk(sdram_clock), .read_rst_n(sdram_rst_n),
    .read_enable(port2_command_valid && port2_command_ready),
    .read_valid(port2_command_valid), .read_data(port2_command), .read_level()
  );

  // The speed bridge asks only for what this FIFO can hold, so its write side never stalls
  cdc_fifo #(.WIDTH(64), .ADDRESS_BITS(READ_FIFO_BITS)) read_data_crossing (
    .write_clk(sdram_clock), .write_rst_n(sdram_rst_n), .write_valid(port2_data_valid),
    .write_data(port2_data), .write_ready(), .write_free(),
    .read_clk(core_clock), .read_rst_n(core_rst_n), .read_enable(read_data_pop),
    .read_valid(read_data_valid), .read_data(read_data), .read_level()
  );

  cdc_fifo #(.WIDTH(66), .ADDRESS_BITS(ECHO_FIFO_BITS)) echo_crossing (
    .write_clk(core_clock), .write_rst_n(core_rst_n), .write_valid(echo_token_valid),
    .write_data(echo_token), .write_ready(echo_token_ready), .write_free(),
    .read_clk(sdram_clock), .read_rst_n(sdram_rst_n), .read_enable(port3_pop),
    .read_valid(port3_valid), .read_data(port3_token), .read_level()
  );

  cdc_fifo #(.WIDTH(64), .ADDRESS_BITS(2)) echo_report_crossing (
    .write_clk(sdram_clock), .write_rst_n(sdram_rst_n), .write_valid(port3_done),
    .write_data(port3_done_data), .write_ready(), .write_free(),
    .read_clk(core_clock), .read_rst_n(core_rst_n), .read_enable(echo_report_ready),
    .read_valid(echo_report_valid), .read_data(echo_report), .read_level()
  );

  // Replay (core, sdram and dac)
  logic        ask_valid, ask_ready, replay_grant_valid, replay_grant_ready;
  logic [39:0] replay_grant;
  logic        replay_token_valid, replay_token_ready;
  logic [65:0] replay_token;
  logic [REPLAY_FIFO_BITS:0] replay_free;
  logic        dac_in_reset_sdram;
  logic        skip_valid_sdram, skip_ready_sdram, skip_valid_dac, skip_ready_dac;
  logic [35:0] skip_sdram, skip_dac;

  chip_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) dac_reset_into_sdram (
    .clk(sdram_clock), .rst_n(sdram_rst_n), .d(!dac_rst_n), .q(dac_in_reset_sdram)
  );

  replay_reader #(.FIFO_ADDRESS_BITS(REPLAY_FIFO_BITS)) reader (
    .clk(sdram_clock), .rst_n(sdram_rst_n), .core_in_reset(sdram_sees_core_reset),
    .ask_valid, .ask_ready, .grant_valid(replay_grant_valid), .grant_ready(replay_grant_ready),
    .grant_data(replay_grant),
    .read_command_valid(port1_command_valid), .read_command_ready(port1_command_ready),
    .read_address(port1_address), .read_length(port1_length),
    .read_data_valid(port1_data_valid), .read_data(port1_data),
    .fifo_write_valid(replay_token_valid), .fifo_write_ready(replay_token_ready),
    .fifo_write_data(replay_token), .fifo_write_free(replay_free),
    .fifo_in_reset(dac_in_reset_sdram),
    .request_valid(skip_valid_sdram), .request_ready(skip_ready_sdram), .request_data(skip_sdram)
  );

  cdc_handshake #(.WIDTH(1)) ask_crossing (
    .source_clk(sdram_clock), .source_rst_n(sdram_rst_n), .source_valid(ask_valid),
    .source_data(1'b1), .source_ready(ask_ready),
    .destination_clk(core_clock), .destination_rst_n(grant_rst_n),
    .destination_ready(ask_ready_core), .destination_valid(ask_valid_core),
    .destination_data()
  );

  cdc_handshake #(.WIDTH(40)) replay_grant_crossing (
    .source_clk(core_clock), .source_rst_n(grant_rst_n), .source_valid(replay_grant_valid_core),
    .source_data(replay_grant_core), .source_ready(replay_grant_ready_core),
    .destination_clk(sdram_clock), .destination_rst_n(sdram_rst_n),
    .destination_ready(replay_grant_ready), .destination_valid(replay_grant_valid),
    .destination_data(replay_grant)
  );

  logic        replay_fifo_valid, replay_fifo_read;
  logic [65:0] replay_fifo_data;

  cdc_fifo #(.WIDTH(66), .ADDRESS_BITS(REPLAY_FIFO_BITS)) replay_crossing (
    .write_clk(sdram_clock), .write_rst_n(sdram_rst_n), .write_valid(replay_token_valid),
    .write_data(replay_token), .write_ready(replay_token_ready), .write_free(replay_free),
    .read_clk(dac_clock), .read_rst_n(dac_rst_n), .read_enable(replay_fifo_read),
    .read_valid(replay_fifo_valid), .read_data(replay_fifo_data), .read_level()
  );

  cdc_handshake #(.WIDTH(36)) skip_crossing (
    .source_clk(dac_clock), .source_rst_n(dac_rst_n), .source_valid(skip_valid_dac),
    .source_data(skip_dac), .source_ready(skip_ready_dac),
    .destination_clk(sdram_clock), .destination_rst_n(sdram_rst_n),
    .destination_ready(skip_ready_sdram), .destination_valid(skip_valid_sdram),
    .destination_data(skip_sdram)
  );

  logic sdram_in_reset_dac;

  chip_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) sdram_reset_into_dac (
    .clk(dac_clock), .rst_n(dac_rst_n), .d(!sdram_rst_n), .q(sdram_in_reset_dac)
  );

  logic [15:0] replay_frame;
  logic        frame_replayed, skipped_chirp, stream_underrun;
  logic [27:0] dac_trace_sample;
  logic        dac_trace_trigger, dac_trace_echo, dac_trace_frame_start;

  dac_output replay (
    .clk(dac_clock), .clk_90(dac_clock_90), .rst_n(dac_rst_n), .chirp_trigger,
    .core_clk(core_clock), .core_rst_n(register_rst_n), .replay_enable, .frame_gap,
    .replay_latency,
    .fifo_read_valid(replay_fifo_valid), .fifo_read_enable(replay_fifo_read),
    .fifo_read_data(replay_fifo_data), .fifo_in_reset(sdram_in_reset_dac),
    .request_valid(skip_valid_dac), .request_ready(skip_ready_dac), .request_data(skip_dac),
    .dac_clk, .dac_data, .replay_frame, .frame_replayed, .skipped_chirp, .stream_underrun,
    .trace_sample(dac_trace_sample), .trace_trigger(dac_trace_trigger),
    .trace_echo(dac_trace_echo), .trace_frame_start(dac_trace_frame_start)
  );

  // REPLAY_FRAME is stable for a frame gap after frame_replayed, so one handshake per frame
  // carries it; a second frame_replayed within a handshake round trip cannot happen.
  logic replay_frame_pending, replay_frame_ready, replay_frame_arrived;
  logic [15:0] replay_frame_crossed;

  always_ff @(posedge dac_clock or negedge dac_rst_n)
    if (!dac_rst_n) replay_frame_pending <= 1'b0;
    else if (frame_replayed) replay_frame_pending <= 1'b1;
    else if (replay_frame_ready) replay_frame_pending <= 1'b0;

  cdc_handshake #(.WIDTH(16)) replay_frame_crossing (
    .source_clk(dac_clock), .source_rst_n(dac_rst_n), .source_valid(replay_frame_pending),
    .source_data(replay_frame), .source_ready(replay_frame_ready),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_ready(1'b1), .destination_valid(replay_frame_arrived),
    .destination_data(replay_frame_crossed)
  );

  always_ff @(posedge core_clock or negedge register_rst_n)
    if (!register_rst_n) replay_frame_core <= '0;
    else if (replay_frame_arrived) replay_frame_core <= replay_frame_crossed;

  // Event counters
  logic replayed_core, early_core, incomplete_core, extra_core;

  pulse_sync frames_replayed_crossing (
    .source_clk(dac_clock), .source_rst_n(dac_rst_n), .source_pulse(frame_replayed),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_pulse(replayed_core)
  );

  pulse_sync early_trigger_crossing (
    .source_clk(adc_clock), .source_rst_n(adc_rst_n), .source_pulse(early_trigger),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_pulse(early_core)
  );

  pulse_sync incomplete_frame_crossing (
    .source_clk(adc_clock), .source_rst_n(adc_rst_n), .source_pulse(incomplete_frame),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_pulse(incomplete_core)
  );

  pulse_sync extra_trigger_crossing (
    .source_clk(adc_clock), .source_rst_n(adc_rst_n), .source_pulse(extra_trigger),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_pulse(extra_core)
  );

  // Skipped chirps can come one a cycle, faster than pulse_sync passes them, so the dac
  // side counts them and sends each count across; the core adds it to SKIPPED_CHIRPS.
  logic [7:0] skipped_pending, skipped_crossed;
  logic       skipped_send_ready, skipped_arrived;

  always_ff @(posedge dac_clock or negedge dac_rst_n)
    if (!dac_rst_n) skipped_pending <= '0;
    else if (skipped_pending != '0 && skipped_send_ready) skipped_pending <= 8'(skipped_chirp);
    else skipped_pending <= skipped_pending + 8'(skipped_chirp);

  cdc_handshake #(.WIDTH(8)) skipped_chirp_crossing (
    .source_clk(dac_clock), .source_rst_n(dac_rst_n), .source_valid(skipped_pending != '0),
    .source_data(skipped_pending), .source_ready(skipped_send_ready),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_ready(1'b1), .destination_valid(skipped_arrived),
    .destination_data(skipped_crossed)
  );

  always_ff @(posedge core_clock or negedge register_rst_n)
    if (!register_rst_n) skipped_chirps_added <= '0;
    else skipped_chirps_added <= skipped_arrived ? skipped_crossed : 8'd0;

  // Capture overruns and stream underruns are counted where they happen and the counts sent
  // across as for skipped chirps, so no spacing between them is needed
  logic [7:0] overruns_pending, overruns_crossed, underruns_pending, underruns_crossed;
  logic       overruns_send_ready, overruns_arrived, underruns_send_ready, underruns_arrived;

  always_ff @(posedge adc_clock or negedge adc_rst_n)
    if (!adc_rst_n) overruns_pending <= '0;
    else if (overruns_pending != '0 && overruns_send_ready) overruns_pending <= 8'(capture_overrun);
    else overruns_pending <= overruns_pending + 8'(capture_overrun);

  cdc_handshake #(.WIDTH(8)) capture_overrun_crossing (
    .source_clk(adc_clock), .source_rst_n(adc_rst_n), .source_valid(overruns_pending != '0),
    .source_data(overruns_pending), .source_ready(overruns_send_ready),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_ready(1'b1), .destination_valid(overruns_arrived),
    .destination_data(overruns_crossed)
  );

  always_ff @(posedge dac_clock or negedge dac_rst_n)
    if (!dac_rst_n) underruns_pending <= '0;
    else if (underruns_pending != '0 && underruns_send_ready) underruns_pending <= 8'(stream_underrun);
    else underruns_pending <= underruns_pending + 8'(stream_underrun);

  cdc_handshake #(.WIDTH(8)) stream_underrun_crossing (
    .source_clk(dac_clock), .source_rst_n(dac_rst_n), .source_valid(underruns_pending != '0),
    .source_data(underruns_pending), .source_ready(underruns_send_ready),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_ready(1'b1), .destination_valid(underruns_arrived),
    .destination_data(underruns_crossed)
  );

  always_ff @(posedge core_clock or negedge register_rst_n)
    if (!register_rst_n) begin
      capture_overruns_added <= '0;
      stream_underruns_added <= '0;
    end else begin
      capture_overruns_added <= overruns_arrived ? overruns_crossed : 8'd0;
      stream_underruns_added <= underruns_arrived ? underruns_crossed : 8'd0;
    end

  assign events = {saturated, extra_core, incomplete_core, early_core,
                   replayed_core, frame_processed, frame_captured};

  // Trace capture (adc, dac and core). Each side crosses through its own command and report
  // handshakes and its ring, all inside trace_capture.
  trace_capture adc_trace (
    .clk(adc_clock), .rst_n(adc_rst_n),
    .sample(adc_trace_sample), .trigger(adc_trace_trigger), .active(adc_trace_window),
    .frame_start(adc_trace_frame_start),
    .core_clk(core_clock), .core_rst_n(register_rst_n), .side_in_reset(domain_in_reset[2]),
    .arm(trace_arm), .disarm(trace_disarm), .frames_to_pass(trace_frame),
    .trigger_index(trace_chirp), .pretrigger(trace_pretrigger),
    .waiting(trace_status[0]), .done(trace_status[1]),
    .read_enable(trace_read[0]), .read_index(trace_read_index), .read_data(trace_adc_data)
  );

  trace_capture dac_trace (
    .clk(dac_clock), .rst_n(dac_rst_n),
    .sample(dac_trace_sample), .trigger(dac_trace_trigger), .active(dac_trace_echo),
    .frame_start(dac_trace_frame_start),
    .core_clk(core_clock), .core_rst_n(register_rst_n), .side_in_reset(domain_in_reset[3]),
    .arm(trace_arm), .disarm(trace_disarm), .frames_to_pass(trace_frame),
    .trigger_index(trace_chirp), .pretrigger(trace_pretrigger),
    .waiting(trace_status[2]), .done(trace_status[3]),
    .read_enable(trace_read[1]), .read_index(trace_read_index), .read_data(trace_dac_data)
  );


  // Clock-loss monitor (osc), with its adc-domain probe and its crossings
  logic       activity_toggle, alignment_held;
  logic [7:0] cycle_gray;

  adc_clock_probe adc_probe (
    .clk(adc_clock), .board_rst_n(adc_board_rst_n), .rst_n(adc_rst_n), .aligned(adc_aligned),
    .activity_toggle, .cycle_gray, .alignment_held
  );

  logic       activity_toggle_osc, alignment_held_osc;
  logic [7:0] cycle_gray_osc;

  // Gray count: one bit changes per adc cycle, so each sample is a count the adc side held
  chip_sync #(.WIDTH(10)) adc_into_osc (
    .clk(osc_clk), .rst_n(osc_rst_n), .d({activity_toggle, alignment_held, cycle_gray}),
    .q({activity_toggle_osc, alignment_held_osc, cycle_gray_osc})
  );

  logic        resend_request_osc, resend_done_osc, clock_lost_osc, alignment_failed_osc;
  logic [5:0]  clock_status_osc;
  logic [19:0] adc_rate_osc;

  clock_monitor monitor (
    .clk(osc_clk), .rst_n(osc_rst_n),
    .activity_toggle(activity_toggle_osc), .cycle_gray(cycle_gray_osc),
    .alignment_held(alignment_held_osc), .adc_locked(adc_pll_lock),
    .resend_request(resend_request_osc), .resend_done(resend_done_osc),
    .hold_adc(loss_hold_adc), .hold_dac(loss_hold_dac), .select_fallback,
    .immediate(fallback_immediate),
    .clock_lost(clock_lost_osc), .alignment_failed(alignment_failed_osc),
    .status(clock_status_osc), .rate(adc_rate_osc)
  );

  pulse_sync resend_request_crossing (
    .source_clk(osc_clk), .source_rst_n(osc_rst_n), .source_pulse(resend_request_osc),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_pulse(resend_request_core)
  );

  pulse_sync resend_done_crossing (
    .source_clk(core_clock), .source_rst_n(register_rst_n), .source_pulse(resend_done_core),
    .destination_clk(osc_clk), .destination_rst_n(osc_rst_n), .destination_pulse(resend_done_osc)
  );

  pulse_sync clock_lost_crossing (
    .source_clk(osc_clk), .source_rst_n(osc_rst_n), .source_pulse(clock_lost_osc),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_pulse(clock_lost_core)
  );

  pulse_sync alignment_failed_crossing (
    .source_clk(osc_clk), .source_rst_n(osc_rst_n), .source_pulse(alignment_failed_osc),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_pulse(alignment_failed_core)
  );

  // CLOCK_STATUS bits are independent levels, each synchronized on its own
  chip_sync #(.WIDTH(6)) clock_status_crossing (
    .clk(core_clock), .rst_n(register_rst_n), .d(clock_status_osc), .q(clock_status_core)
  );

  logic        adc_rate_arrived;
  logic [19:0] adc_rate_crossed;

  cdc_handshake #(.WIDTH(20)) adc_rate_crossing (
    .source_clk(osc_clk), .source_rst_n(osc_rst_n), .source_valid(1'b1),
    .source_data(adc_rate_osc), .source_ready(),
    .destination_clk(core_clock), .destination_rst_n(register_rst_n),
    .destination_ready(1'b1), .destination_valid(adc_rate_arrived),
    .destination_data(adc_rate_crossed)
  );

  always_ff @(posedge core_clock or negedge register_rst_n)
    if (!register_rst_n) adc_rate_core <= '0;
    else if (adc_rate_arrived) adc_rate_core <= adc_rate_crossed;

  // Status LEDs
  assign led = {processing_busy, adc_aligned, adc_pll_lock, osc_rst_n};

endmodule
