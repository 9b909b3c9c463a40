// Host registers in the core domain.
// Commands from the USB bridge are taken one at a time, and each gets exactly one response.
// The file is reset only by the board reset and a loss of PLL_SYS lock, so a core reset keeps
// every setting and counter.
// Motion table accesses go to the echo core's table port, and only while processing is
// disabled, the sequencer is idle and the core domain is out of reset.
module register_file (
  input  logic              clk,
  input  logic              rst_n,

  // {kind[1:0], address[23:0], data[31:0]}, kind 01 write, 10 read and 11 block read
  input  logic              command_valid,
  input  logic [57:0]       command_data,
  output logic              command_pop,

  // {status[7:0], data[31:0]}
  output logic              response_valid,
  output logic [39:0]       response_data,
  input  logic              response_ready,

  // [0] core, [1] sdram, [2] adc, [3] dac, [4] usb
  input  logic [4:0]        domain_in_reset,
  input  logic              processing_busy,
  input  logic              sequencer_idle,

  // settings
  output logic              capture_enable,
  output logic              processing_enable,
  output logic              replay_enable,
  output logic [11:0]       samples_per_chirp,
  output logic [7:0]        chirps_per_frame,
  output logic [15:0]       capture_offset,
  output logic [23:0]       frame_gap,
  output logic [15:0]       replay_latency,
  output logic [5:0]        gain_shift,
  output logic [23:0]       rate_ratio,
  output logic [7:0]        object_enable,
  output logic [47:0]       t0,
  output logic [8*56-1:0]   r0,
  output logic [8*32-1:0]   v,
  output logic [8*40-1:0]   theta0,
  output logic [8*32-1:0]   f,

  // one toggle per DOMAIN_RESET request: core, sdram, adc, dac
  output logic [3:0]        domain_reset_toggle,

  // one-cycle event pulses, in the order of FRAMES_CAPTURED to SATURATED_SAMPLES
  input  logic [6:0]        events,
  // SKIPPED_CHIRPS grows by a count, because the dac side can skip one a cycle
  input  logic [7:0]        skipped_chirps_added,
  input  logic [15:0]       replay_frame,
  input  logic [47:0]       timestamp,

  // ADC and DAC set-up ports
  output logic              adc_spi_csn,
  output logic              adc_spi_sclk,
  output logic              adc_spi_mosi,
  output logic              dac_spi_csn,
  output logic              dac_spi_sclk,
  output logic              dac_spi_mosi,

  // echo core motion tables
  output logic              table_write,
  output logic              table_read,
  output logic [14:0]       table_address,
  output logic [35:0]       table_write_data,
  input  logic [35:0]       table_read_data,

  // trace capture: settings, arm and disarm pulses, [0] adc waiting, [1] adc done,
  // [2] dac waiting, [3] dac done, and buffer reads ([0] adc, [1] dac) answered a cycle later
  output logic              trace_arm,
  output logic              trace_disarm,
  output logic [15:0]       trace_frame,
  output logic [6:0]        trace_chirp,
  output logic [11:0]       trace_pretrigger,
  input  logic [3:0]        trace_status,
  output logic [1:0]        trace_read,
  output logic [11:0]       trace_read_index,
  input  logic [35:0]       trace_adc_data,
  input  logic [35:0]       trace_dac_data,

  // Host tags and block reads: the tag of each command comes back with its responses
  input  logic [7:0]        command_tag,
  output logic [7:0]        response_tag,

  // CAPTURE_OVERRUNS and STREAM_UNDERRUNS grow by counts from their own domains
  input  logic [7:0]        capture_overruns_added,
  input  logic [7:0]        stream_underruns_added,

  // clock-loss monitor: CLOCK_STATUS, ADC_RATE, event pulses and the ADC set-up resend
  input  logic [5:0]        clock_status,
  input  logic [19:0]       adc_rate,
  input  logic              clock_lost,
  input  logic              alignment_failed,
  input  logic              adc_setup_resend,
  output logic              adc_setup_resent
);

  localparam logic [7:0] DONE = 8'h00, REFUSED_RUNNING = 8'h02, REFUSED_RESET = 8'h03,
                         NO_REGISTER = 8'h04, OUT_OF_RANGE = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h0000_4A52;

  // Register addresses
  localparam logic [23:0] ID = 24'h00, CONTROL = 24'h01, STATUS = 24'h02,
                          SAMPLES_PER_CHIRP = 24'h03, CHIRPS_PER_FRAME = 24'h04,
                          CAPTURE_OFFSET = 24'h05, FRAME_GAP = 24'h06, REPLAY_LATENCY = 24'h07,
                          GAIN_SHIFT = 24'h08, RATE_RATIO = 24'h09, OBJECT_ENABLE = 24'h0A,
                          T0_LOW = 24'h0B, T0_HIGH = 24'h0C, DOMAIN_RESET = 24'h0D,
                          COUNTERS = 24'h10, REPLAY_FRAME = 24'h18, TIMESTAMP_LOW = 24'h19,
                          TIMESTAMP_HIGH = 24'h1A, ADC_SPI = 24'h1C, DAC_SPI = 24'h1D;

  // Overrun and underrun counters
  localparam logic [23:0] CAPTURE_OVERRUNS = 24'h22, STREAM_UNDERRUNS = 24'h23;

  // Clock-loss registers
  localparam logic [23:0] CLOCK_STATUS = 24'h1B, ADC_RATE = 24'h1E, ADC_SETUP_CLEAR = 24'h1F,
                          CLOCK_LOSSES = 24'h20, ALIGNMENT_FAILURES = 24'h21,
                          SETUP_RESENDS = 24'h24;
  localparam int SETUP_WORDS = 8;

  logic [23:0] setup_words [SETUP_WORDS];
  logic [3:0]  setup_count;
  logic [SETUP_WORDS-1:0] setup_match;
  logic        setup_room;
  logic [31:0] clock_losses, alignment_failures, setup_resends;
  logic        resend_active, resend_pending, resend_start, adc_port_busy;
  logic [3:0]  resend_index;

  // Command register, loaded only when empty, so the decode below starts from a flop
  logic        held_valid;
  logic [57:0] held_command;

  assign command_pop = command_valid && !held_valid;

  // Command fields
  logic        is_write, is_read;
  logic [23:0] address;
  logic [31:0] value;

  assign is_write = held_command[57:56] == 2'b01;
  assign is_read  = held_command[57];
  assign address  = held_command[55:32];
  assign value    = held_command[31:0];

  // Block reads: the held command answers one word a start, from consecutive addresses. A
  // waiting command with another tag means that the bridge was reset during the block, so the
  // rest of the block is abandoned rather than answered into the void.
  logic        is_block_read, block_more, block_abandoned;
  logic [7:0]  held_tag;
  logic [15:0] block_words;

  assign is_block_read   = held_command[57:56] == 2'b11;
  assign block_words     = held_command[31:16];
  assign block_more      = is_block_read && block_words > 16'd1;
  assign block_abandoned = held_valid && is_block_read && command_valid && command_tag != held_tag;

  // Address decode
  logic       is_object, is_table;
  logic [2:0] object, object_field;

  assign is_object    = address[23:6] == 18'h1 && address[2:0] <= 3'd5;
  assign object       = address[5:3];
  assign object_field = address[2:0];
  assign is_table     = address[23:16] == 8'h10;

  // Trace capture decode
  localparam logic [23:0] TRACE_CONTROL = 24'h28, TRACE_FRAME = 24'h29, TRACE_CHIRP = 24'h2A,
                          TRACE_PRETRIGGER = 24'h2B, TRACE_STATUS = 24'h2C;

  logic        is_trace_register, is_trace_buffer, trace_side, trace_control;
  logic        trace_read_pending, trace_read_side, trace_read_half;
  logic [7:0]  trace_register_status, trace_buffer_status;
  logic [31:0] trace_register_data, trace_read_word;
  logic [35:0] trace_read_data;

  assign is_trace_register = address >= TRACE_CONTROL && address <= TRACE_STATUS;
  assign is_trace_buffer   = address[23:14] == 10'h080;
  assign trace_side        = address[13];

  // Registers
  logic [2:0]  control;
  logic [31:0] counters [8];
  logic [15:0] timestamp_high_held;
  logic [17:0] displacement_held;
  logic [23:0] r0_high [8];
  logic [31:0] r0_low [8], velocity [8], theta0_low [8], motion_rate [8];
  logic [7:0]  theta0_high [8];
  logic [31:0] capture_overruns, stream_underruns;
  logic [31:0] t0_low;
  logic [15:0] t0_high;

  assign {replay_enable, processing_enable, capture_enable} = control;
  assign t0 = {t0_high, t0_low};

  always_comb
    for (int o = 0; o < 8; o++) begin
      r0[56*o +: 56]     = {r0_high[o], r0_low[o]};
      v[32*o +: 32]      = velocity[o];
      theta0[40*o +: 40] = {theta0_high[o], theta0_low[o]};
      f[32*o +: 32]      = motion_rate[o];
    end

  // Field widths and limits of the plain registers
  function automatic logic fits(input logic [31:0] data, input int bits);
    return bits >= 32 || (data >> bits) == 0;
  endfunction

  // Read data and status of a plain register access, ignoring the motion tables
  logic [7:0]  plain_status;
  logic [31:0] plain_data;

  always_comb begin
    plain_status = DONE;
    plain_data   = '0;
    if (is_object) begin
      unique case (object_field)
        3'd0: begin plain_data = r0_low[object]; end
        3'd1: begin plain_data = {8'd0, r0_high[object]};
                    if (is_write && !fits(value, 24)) plain_status = OUT_OF_RANGE; end
        3'd2: begin plain_data = velocity[object]; end
        3'd3: begin plain_data = theta0_low[object]; end
        3'd4: begin plain_data = {24'd0, theta0_high[object]};
                    if (is_write && !fits(value, 8)) plain_status = OUT_OF_RANGE; end
        default: begin plain_data = motion_rate[object]; end
      endcase
    end else if (address >= COUNTERS && address < COUNTERS + 24'd8) begin
      plain_data = counters[address[2:0]];
      if (is_write) plain_status = NO_REGISTER;
    end else if (is_trace_register) begin
      plain_status = trace_register_status;
      plain_data   = trace_register_data;
    end else begin
      unique case (address)
        ID: begin plain_data = ID_VALUE; if (is_write) plain_status = NO_REGISTER; end
        CONTROL: begin plain_data = {29'd0, control};
                       if (is_write && !fits(value, 3)) plain_status = OUT_OF_RANGE; end
        STATUS: begin plain_data = {23'd0, processing_busy, 3'd0, domain_in_reset};
                      if (is_write) plain_status = NO_REGISTER; end
        SAMPLES_PER_CHIRP: begin plain_data = {20'd0, samples_per_chirp};
                                 if (is_write && (value < 32'd1 || value > 32'd2400))
                                   plain_status = OUT_OF_RANGE; end
        CHIRPS_PER_FRAME: begin plain_data = {24'd0, chirps_per_frame};
                                if (is_write && (value < 32'd1 || value > 32'd128))
                                  plain_status = OUT_OF_RANGE; end
        CAPTURE_OFFSET: begin plain_data = {16'd0, capture_offset};
                              if (is_write && !fits(value, 16)) plain_status = OUT_OF_RANGE; end
        FRAME_GAP: begin plain_data = {8'd0, frame_gap};
                         if (is_write && (value == 32'd0 || !fits(value, 24)))
                           plain_status = OUT_OF_RANGE; end
        REPLAY_LATENCY: begin plain_data = {16'd0, replay_latency};
                              if (is_write && !fits(value, 16)) plain_status = OUT_OF_RANGE; end
        GAIN_SHIFT: begin plain_data = {26'd0, gain_shift};
                          if (is_write && !fits(value, 6)) plain_status = OUT_OF_RANGE; end
        RATE_RATIO: begin plain_data = {8'd0, rate_ratio};
                          if (is_write && !fits(value, 24)) plain_status = OUT_OF_RANGE; end
        OBJECT_ENABLE: begin plain_data = {24'd0, object_enable};
                             if (is_write && !fits(value, 8)) plain_status = OUT_OF_RANGE; end
        T0_LOW: plain_data = t0_low;
        T0_HIGH: begin plain_data = {16'd0, t0_high};
                       if (is_write && !fits(value, 16)) plain_status = OUT_OF_RANGE; end
        DOMAIN_RESET: begin plain_data = '0;
                            if (is_write && !fits(value, 4)) plain_status = OUT_OF_RANGE; end
        ADC_SPI, DAC_SPI: begin plain_data = '0;
                                if (is_write && !fits(value, 24)) plain_status = OUT_OF_RANGE; end
        REPLAY_FRAME: begin plain_data = {16'd0, replay_frame};
                            if (is_write) plain_status = NO_REGISTER; end
        TIMESTAMP_LOW: begin plain_data = timestamp[31:0];
                             if (is_write) plain_status = NO_REGISTER; end
        TIMESTAMP_HIGH: begin plain_data = {16'd0, timestamp_high_held};
                              if (is_write) plain_status = NO_REGISTER; end

        // Overrun and underrun counters
        CAPTURE_OVERRUNS: begin plain_data = capture_overruns;
                                if (is_write) plain_status = NO_REGISTER; end
        STREAM_UNDERRUNS: begin plain_data = stream_underruns;
                                if (is_write) plain_status = NO_REGISTER; end

        default: plain_status = NO_REGISTER;
      endcase
    end

    // Clock-loss registers
    if (!is_object) begin
      if (address == CLOCK_STATUS || address == ADC_RATE || address == CLOCK_LOSSES ||
          address == ALIGNMENT_FAILURES || address == SETUP_RESENDS) begin
        plain_status = is_write ? NO_REGISTER : DONE;
        plain_data = address == CLOCK_STATUS ? {26'd0, clock_status}
                   : address == ADC_RATE ? {12'd0, adc_rate}
                   : address == CLOCK_LOSSES ? clock_losses
                   : address == ALIGNMENT_FAILURES ? alignment_failures : setup_resends;
      end else if (address == ADC_SETUP_CLEAR) begin
        plain_status = is_write && !fits(value, 1) ? OUT_OF_RANGE : DONE;
        plain_data = '0;
      end else if (address == ADC_SPI && is_write && plain_status == DONE && !setup_room) begin
        plain_status = OUT_OF_RANGE;
      end
    end
  end

  // Motion table access rules
  logic [7:0] table_status;

  always_comb begin
    if (domain_in_reset[0]) table_status = REFUSED_RESET;
    else if (processing_enable || !sequencer_idle) table_status = REFUSED_RUNNING;
    else table_status = DONE;
  end

  // Set-up ports, each taking one word per write
  logic adc_setup_busy, dac_setup_busy, adc_setup_start, dac_setup_start, setup_wait;

  setup_port adc_setup (
    .clk, .rst_n, .start(adc_setup_start || resend_start),
    .word(resend_start ? setup_words[resend_index[2:0]] : value[23:0]), .busy(adc_port_busy),
    .spi_csn(adc_spi_csn), .spi_sclk(adc_spi_sclk), .spi_mosi(adc_spi_mosi)
  );

  // A host ADC_SPI write waits while the monitor's resend is going out
  assign adc_setup_busy = adc_port_busy || resend_active;

  setup_port dac_setup (
    .clk, .rst_n, .start(dac_setup_start), .word(value[23:0]), .busy(dac_setup_busy),
    .spi_csn(dac_spi_csn), .spi_sclk(dac_spi_sclk), .spi_mosi(dac_spi_mosi)
  );

  // Command handling: the held command starts when the last response has gone, and a set-up
  // write waits until its port has finished the word before
  logic start, table_read_pending, table_read_half;

  assign setup_wait  = is_write && ((address == ADC_SPI && adc_setup_busy) ||
                                    (address == DAC_SPI && dac_setup_busy));
  assign start       = held_valid && (!response_valid || response_ready) && !table_read_pending &&
                       !trace_read_pending && !setup_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      held_command <= '0;
      held_tag     <= '0;
    end else if (command_pop) begin
      held_valid   <= 1'b1;
      held_command <= command_data;
      held_tag     <= command_tag;
    end else if (block_abandoned) begin
      held_valid   <= 1'b0;
    end else if (start && block_more) begin
      held_command[55:32] <= address + 1'b1;
      held_command[31:16] <= block_words - 1'b1;
    end else if (start) begin
      held_valid   <= 1'b0;
    end
  end

  assign adc_setup_start = start && is_write && address == ADC_SPI && plain_status == DONE;
  assign dac_setup_start = start && is_write && address == DAC_SPI && plain_status == DONE;

  // Trace capture registers and buffer reads
  always_comb begin
    trace_register_status = DONE;
    trace_register_data   = '0;
    unique case (address)
      TRACE_CONTROL: begin
        trace_register_data = {31'd0, trace_control};
        if (is_write && !fits(value, 1)) trace_register_status = OUT_OF_RANGE;
        else if (is_write && (domain_in_reset[2] || domain_in_reset[3]))
          trace_register_status = REFUSED_RESET;
      end
      TRACE_FRAME: begin trace_register_data = {16'd0, trace_frame};
                         if (is_write && !fits(value, 16)) trace_register_status = OUT_OF_RANGE; end
      TRACE_CHIRP: begin trace_register_data = {25'd0, trace_chirp};
                         if (is_write && !fits(value, 7)) trace_register_status = OUT_OF_RANGE; end
      TRACE_PRETRIGGER: begin trace_register_data = {20'd0, trace_pretrigger};
                              if (is_write && !fits(value, 12))
                                trace_register_status = OUT_OF_RANGE; end
      default: begin trace_register_data = {28'd0, trace_status};
                     if (is_write) trace_register_status = NO_REGISTER; end
    endcase
  end

  // A side's buffer is refused while that side is armed and not done
  assign trace_buffer_status = trace_status[trace_side ? 2 : 0] ? REFUSED_RUNNING : DONE;
  assign trace_read[0] = start && is_read && is_trace_buffer && !trace_side &&
                         trace_buffer_status == DONE;
  assign trace_read[1] = start && is_read && is_trace_buffer && trace_side &&
                         trace_buffer_status == DONE;
  assign trace_read_index = address[12:1];
  assign trace_arm    = start && is_write && address == TRACE_CONTROL &&
                        trace_register_status == DONE && value[0];
  assign trace_disarm = start && is_write && address == TRACE_CONTROL &&
                        trace_register_status == DONE && !value[0];
  assign trace_read_data = trace_read_side ? trace_dac_data : trace_adc_data;
  assign trace_read_word = trace_read_half ? {28'd0, trace_read_data[35:32]}
                                           : trace_read_data[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_control      <= 1'b0;
      trace_frame        <= '0;
      trace_chirp        <= '0;
      trace_pretrigger   <= '0;
      trace_read_pending <= 1'b0;
      trace_read_side    <= 1'b0;
      trace_read_half    <= 1'b0;
    end else begin
      trace_read_pending <= trace_read != 2'b00;
      if (trace_read != 2'b00) begin
        trace_read_side <= trace_side;
        trace_read_half <= address[0];
      end
      if (start && is_write && is_trace_register && trace_register_status == DONE) begin
        unique case (address)
          TRACE_CONTROL: trace_control <= value[0];
          TRACE_FRAME: trace_frame <= value[15:0];
          TRACE_CHIRP: trace_chirp <= value[6:0];
          TRACE_PRETRIGGER: trace_pretrigger <= value[11:0];
          default: ;
        endcase
      end
    end
  end

  always_comb begin
    table_write      = start && is_write && is_table && address[0] && table_status == DONE;
    table_read       = start && is_read && is_table && table_status == DONE;
    table_address    = address[15:1];
    table_write_data = {displacement_held, value[17:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid      <= 1'b0;
      response_data       <= '0;
      response_tag        <= '0;
      capture_overruns    <= '0;
      stream_underruns    <= '0;
      table_read_pending  <= 1'b0;
      table_read_half     <= 1'b0;
      control             <= '0;
      samples_per_chirp   <= 12'd2400;
      chirps_per_frame    <= 8'd128;
      capture_offset      <= '0;
      frame_gap           <= 24'd6000;
      replay_latency      <= '0;
      gain_shift          <= 6'd17;
      rate_ratio          <= '0;
      object_enable       <= '0;
      t0_low              <= '0;
      t0_high             <= '0;
      domain_reset_toggle <= '0;
      timestamp_high_held <= '0;
      displacement_held   <= '0;
      for (int o = 0; o < 8; o++) begin
        r0_low[o]      <= '0;
        r0_high[o]     <= '0;
        velocity[o]    <= '0;
        theta0_low[o]  <= '0;
        theta0_high[o] <= '0;
        motion_rate[o] <= '0;
      end
      for (int c = 0; c < 8; c++) counters[c] <= '0;
    end else begin
      for (int c = 0; c < 7; c++)
        if (events[c]) counters[c] <= counters[c] + 1'b1;
      counters[7] <= counters[7] + 32'(skipped_chirps_added);
      capture_overruns <= capture_overruns + 32'(capture_overruns_added);
      stream_underruns <= stream_underruns + 32'(stream_underruns_added);
      if (start) response_tag <= held_tag;

      if (response_valid && response_ready) response_valid <= 1'b0;

      // Table read data, one cycle after the read
      if (table_read_pending) begin
        table_read_pending <= 1'b0;
        response_valid     <= 1'b1;
        response_data      <= {DONE, 14'd0,
                               table_read_half ? table_read_data[17:0] : table_read_data[35:18]};
      end

      if (trace_read_pending) begin
        response_valid <= 1'b1;
        response_data  <= {DONE, trace_read_word};
      end

      if (start) begin
        if (is_trace_buffer) begin
          if (!is_read || trace_buffer_status != DONE) begin
            response_valid <= 1'b1;
            response_data  <= {is_read ? trace_buffer_status : NO_REGISTER, 32'd0};
          end
        end else if (is_table) begin
          if (table_status != DONE || !(is_write || is_read)) begin
            response_valid <= 1'b1;
            response_data  <= {is_write || is_read ? table_status : NO_REGISTER, 32'd0};
          end else if (is_read) begin
            table_read_pending <= 1'b1;
            table_read_half    <= address[0];
          end else begin
            if (!address[0]) displacement_held <= value[17:0];
            response_valid <= 1'b1;
            response_data  <= {DONE, 32'd0};
          end
        end else begin
          response_valid <= 1'b1;
          response_data  <= {is_write || is_read ? plain_status : NO_REGISTER,
                             is_read ? plain_data : 32'd0};
          if (is_read && address == TIMESTAMP_LOW) timestamp_high_held <= timestamp[47:32];
          if (is_write && plain_status == DONE) begin
            if (is_object) begin
              unique case (object_field)
                3'd0: r0_low[object] <= value;
                3'd1: r0_high[object] <= value[23:0];
                3'd2: velocity[object] <= value;
                3'd3: theta0_low[object] <= value;
                3'd4: theta0_high[object] <= value[7:0];
                default: motion_rate[object] <= value;
              endcase
            end else begin
              unique case (address)
                CONTROL: control <= value[2:0];
                SAMPLES_PER_CHIRP: samples_per_chirp <= value[11:0];
                CHIRPS_PER_FRAME: chirps_per_frame <= value[7:0];
                CAPTURE_OFFSET: capture_offset <= value[15:0];
                FRAME_GAP: frame_gap <= value[23:0];
                REPLAY_LATENCY: replay_latency <= value[15:0];
                GAIN_SHIFT: gain_shift <= value[5:0];
                RATE_RATIO: rate_ratio <= value[23:0];
                OBJECT_ENABLE: object_enable <= value[7:0];
                T0_LOW: t0_low <= value;
                T0_HIGH: t0_high <= value[15:0];
                DOMAIN_RESET: domain_reset_toggle <= domain_reset_toggle ^ value[3:0];
                default: ;
              endcase
            end
          end
        end
      end
    end
  end

  // Stored ADC set-up: one word per SPI register address, in the order first written
  always_comb begin
    for (int w = 0; w < SETUP_WORDS; w++)
      setup_match[w] = 4'(w) < setup_count && setup_words[w][20:8] == value[20:8];
    setup_room = |setup_match || setup_count < 4'(SETUP_WORDS);
  end

  assign resend_start = resend_active && !adc_port_busy && resend_index < setup_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < SETUP_WORDS; w++) setup_words[w] <= '0;
      setup_count <= '0;
      resend_active <= 1'b0;
      resend_pending <= 1'b0;
      resend_index <= '0;
      adc_setup_resent <= 1'b0;
      clock_losses <= '0;
      alignment_failures <= '0;
      setup_resends <= '0;
    end else begin
      adc_setup_resent <= 1'b0;
      if (clock_lost) clock_losses <= clock_losses + 1'b1;
      if (alignment_failed) alignment_failures <= alignment_failures + 1'b1;

      if (adc_setup_start) begin
        if (|setup_match) begin
          for (int w = 0; w < SETUP_WORDS; w++)
            if (setup_match[w]) setup_words[w] <= value[23:0];
        end else begin
          setup_words[setup_count[2:0]] <= value[23:0];
          setup_count <= setup_count + 1'b1;
        end
      end
      if (start && is_write && address == ADC_SETUP_CLEAR && plain_status == DONE && value[0])
        setup_count <= '0;

      // Resend: one word at a time, then the done pulse; a request during a resend repeats it.
      // A resend of an empty list sends no word and is not counted, but still answers, so the
      // monitor's set-up step ends at once.
      if (adc_setup_resend) begin
        if (resend_active) resend_pending <= 1'b1;
        else resend_active <= 1'b1;
      end
      if (resend_start) resend_index <= resend_index + 1'b1;
      if (resend_active && !adc_port_busy && !resend_start) begin
        resend_active <= resend_pending || adc_setup_resend;
        resend_pending <= 1'b0;
        resend_index <= '0;
        adc_setup_resent <= 1'b1;
        if (resend_index != '0) setup_resends <= setup_resends + 1'b1;
      end
    end
  end

endmodule
