// ADC capture
//
// We align the deserializer on the frame clock, rebuild the 14-bit I and Q samples from the
// two-lane words, and run the frame rules on the synchronized chirp trigger. A frame that
// starts while we hold a granted buffer is written to the capture FIFO as START, two header
// words and packed samples per chirp, closed by an END token with the frame descriptor. An
// sdram or core reset makes us drop the buffer and the frame without an END token.
module adc_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            board_rst_n,

  input  logic [3:0][6:0] data_word,
  input  logic [6:0]      frame_word,
  output logic            align,
  output logic            aligned,

  input  logic            chirp_trigger,
  input  logic            timestamp_enable,
  output logic [47:0]     timestamp,

  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            capture_enable,
  input  logic [11:0]     samples_per_chirp,
  input  logic [7:0]      chirps_per_frame,
  input  logic [15:0]     capture_offset,
  input  logic [23:0]     frame_gap,

  input  logic            sdram_in_reset,
  input  logic            core_in_reset,

  input  logic            grant_valid,
  output logic            grant_ready,
  input  logic [2:0]      grant_buffer,

  output logic            fifo_rst_n,
  output logic            token_valid,
  input  logic            token_ready,
  output logic [65:0]     token_data,

  output logic            early_trigger,
  output logic            incomplete_frame,
  output logic            extra_trigger,
  output logic            capture_overrun,

  // trace words, two cycles behind the sample and trigger registers
  output logic [27:0]     trace_sample,
  output logic            trace_trigger,
  output logic            trace_window,
  output logic            trace_frame_start
);

  localparam logic [6:0] FRAME_PATTERN = 7'b1111000;
  localparam int ALIGN_SETTLE = 15;
  localparam int ALIGN_HOLD = 15;

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_END = 2'b10;

  // Settings crossing
  localparam int SETTINGS_WIDTH = 61;

  logic [SETTINGS_WIDTH-1:0] settings_core, settings_sent, settings_received;
  logic settings_send_valid, settings_send_ready, settings_received_valid;
  logic settings_loaded;
  logic setting_enable;
  logic [11:0] setting_samples;
  logic [7:0] setting_chirps;
  logic [15:0] setting_offset;
  logic [23:0] setting_gap;

  assign settings_core = {capture_enable, frame_gap, capture_offset, chirps_per_frame,
                          samples_per_chirp};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settings_send_valid <= 1'b0;
      settings_sent <= '0;
    end else if (!settings_send_valid || settings_send_ready) begin
      settings_send_valid <= 1'b1;
      settings_sent <= settings_core;
    end
  end

  cdc_handshake #(.WIDTH(SETTINGS_WIDTH)) settings_crossing (
    .source_clk(core_clk),
    .source_rst_n(core_rst_n),
    .source_valid(settings_send_valid),
    .source_data(settings_sent),
    .source_ready(settings_send_ready),
    .destination_clk(clk),
    .destination_rst_n(rst_n),
    .destination_ready(1'b1),
    .destination_valid(settings_received_valid),
    .destination_data(settings_received)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settings_loaded <= 1'b0;
      {setting_enable, setting_gap, setting_offset, setting_chirps, setting_samples} <= '0;
    end else if (settings_received_valid) begin
      settings_loaded <= 1'b1;
      {setting_enable, setting_gap, setting_offset, setting_chirps, setting_samples} <=
          settings_received;
    end
  end

  // Word alignment on the frame clock
  logic [3:0] align_wait;
  logic [3:0] match_count;
  logic frame_match;

  assign frame_match = frame_word == FRAME_PATTERN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align <= 1'b0;
      align_wait <= 4'(ALIGN_SETTLE);
      match_count <= '0;
      aligned <= 1'b0;
    end else begin
      align <= 1'b0;
      if (align_wait != 0) begin
        align_wait <= align_wait - 1'b1;
      end else if (!frame_match) begin
        align <= 1'b1;
        align_wait <= 4'(ALIGN_SETTLE);
        match_count <= '0;
        aligned <= 1'b0;
      end else if (match_count != 4'(ALIGN_HOLD)) begin
        match_count <= match_count + 1'b1;
      end else begin
        aligned <= 1'b1;
      end
    end
  end

  // Samples from the two-lane words
  function automatic logic [13:0] interleave(input logic [6:0] odd_bits, input logic [6:0] even_bits);
    for (int b = 0; b < 7; b++) begin
      interleave[2*b+1] = odd_bits[b];
      interleave[2*b] = even_bits[b];
    end
  endfunction

  logic [13:0] sample_i, sample_q;
  logic [13:0] window_i, window_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
      window_i <= '0;
      window_q <= '0;
    end else begin
      sample_i <= interleave(data_word[0], data_word[1]);
      sample_q <= interleave(data_word[2], data_word[3]);
      window_i <= sample_i;
      window_q <= sample_q;
    end
  end

  // Trigger edge, registered beside the sample of the same cycle
  logic trigger_sync, trigger_last, trigger;

  chip_sync #(.WIDTH(1), .STAGES(2)) trigger_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .d(chirp_trigger),
    .q(trigger_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_last <= 1'b0;
      trigger <= 1'b0;
    end else begin
      trigger_last <= trigger_sync;
      trigger <= trigger_sync && !trigger_last;
    end
  end

  // Timestamp, cleared by the board reset only
  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) timestamp <= '0;
    else if (timestamp_enable) timestamp <= timestamp + 1'b1;
  end

  // Frame rules
  logic [23:0] quiet;
  logic frame_active, frame_dead;
  logic [7:0] chirps_seen;
  logic [11:0] frame_samples;
  logic [7:0] frame_chirps;
  logic [15:0] frame_offset_setting;
  logic [47:0] frame_first;
  logic gap_event, frame_start, chirp_accept, early, extra;
  logic [16:0] window_span;
  logic [15:0] window_countdown;
  logic [11:0] window_left;
  logic [16:0] window_remaining;
  logic frame_whole, frame_held;

  // A whole frame is held until its last window has ended, even past a full gap. A trigger
  // inside that window is then an extra one, and the gap starts again from it.
  assign window_remaining = {1'b0, window_countdown} + {5'b0, window_left};
  assign frame_whole = frame_active && !frame_dead && chirps_seen == frame_chirps;
  assign frame_held = frame_whole && window_remaining >= (trigger ? 17'd2 : 17'd3);

  assign window_span = {1'b0, frame_offset_setting} + {5'b0, frame_samples};
  assign gap_event = frame_active && !frame_held &&
                     (trigger ? quiet >= setting_gap : quiet + 24'd1 >= setting_gap);
  assign frame_start = trigger && settings_loaded && quiet >= setting_gap && !frame_held;
  assign extra = trigger && !frame_start && frame_active && !gap_event && !frame_dead &&
                 chirps_seen == frame_chirps;
  assign early = trigger && !frame_start && frame_active && !gap_event && !frame_dead &&
                 chirps_seen != frame_chirps && {17'b0, quiet} + 41'd2 <= {24'b0, window_span};
  assign chirp_accept = frame_start ||
                        (trigger && frame_active && !gap_event && !frame_dead &&
                         chirps_seen != frame_chirps && !early);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      frame_active <= 1'b0;
      frame_dead <= 1'b0;
      chirps_seen <= '0;
      frame_samples <= '0;
      frame_chirps <= '0;
      frame_offset_setting <= '0;
      frame_first <= '0;
    end else begin
      if (trigger) quiet <= '0;
      else if (quiet != '1) quiet <= quiet + 1'b1;

      if (gap_event) frame_active <= 1'b0;
      if (early) frame_dead <= 1'b1;

      if (frame_start) begin
        frame_active <= 1'b1;
        frame_dead <= 1'b0;
        chirps_seen <= 8'd1;
        frame_samples <= setting_samples;
        frame_chirps <= setting_chirps;
        frame_offset_setting <= setting_offset;
        frame_first <= timestamp;
      end else if (chirp_accept) begin
        chirps_seen <= chirps_seen + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_trigger <= 1'b0;
      incomplete_frame <= 1'b0;
      extra_trigger <= 1'b0;
    end else begin
      early_trigger <= early;
      incomplete_frame <= gap_event && !frame_dead && chirps_seen != frame_chirps;
      extra_trigger <= extra;
    end
  end

  // Buffer grant, refused until the first cycle after reset has passed
  logic running;
  logic have_buffer;
  logic [2:0] buffer;
  logic end_pushed;
  logic link_reset;

  // The sequencer forgets the grant in either reset, and the tokens already in the FIFO
  // are lost with it, so everything in hand is dropped and no END is sent
  assign link_reset = sdram_in_reset || core_in_reset;
  assign grant_ready = running && !have_buffer && !link_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else running <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) fifo_rst_n <= 1'b0;
    else fifo_rst_n <= !core_in_reset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have_buffer <= 1'b0;
      buffer <= '0;
    end else if (link_reset) begin
      have_buffer <= 1'b0;
    end else if (grant_valid && grant_ready) begin
      have_buffer <= 1'b1;
      buffer <= grant_buffer;
    end else if (end_pushed) begin
      have_buffer <= 1'b0;
    end
  end

  // Capture of one frame. A chirp's three header tokens go out ahead of its sample words,
  // which wait in a short word FIFO meanwhile. Words of the previous chirp that are still
  // queued when a chirp is accepted are counted and leave before its headers. No chirp joins
  // a frame that has aborted or taken its last sample. After an abort, a header that has begun
  // is finished and its queued words follow, but the queued words of a chirp whose START has
  // not left are dropped, so END never splits a header.
  localparam int WORD_DEPTH = 4;

  logic capturing, aborting, finishing;
  logic frame_open, capture_start, chirp_join, chirp_open, header_begun;
  logic [7:0] chirps_written;
  logic header_pending;
  logic [1:0] header_step;
  logic [6:0] header_chirp;
  logic [47:0] header_timestamp;
  logic [31:0] header_offset;
  logic half_full;
  logic [31:0] half_word;
  logic window_sample, window_last;
  logic [31:0] window_word;
  logic abort_now;

  logic [63:0] words [WORD_DEPTH];
  logic [1:0] word_write, word_read;
  logic [2:0] word_count, older_words;
  logic word_push, word_pop, word_overrun, header_overrun, overrun;
  logic [63:0] word_in;

  logic output_load;
  logic emit_word, emit_header, emit_end;
  logic [65:0] header_token;

  assign frame_open = capturing && !aborting && !finishing;
  assign capture_start = !capturing && !link_reset && frame_start && have_buffer &&
                         setting_enable && aligned;
  assign chirp_join = chirp_accept && !frame_start && frame_open && !overrun && !abort_now;
  assign chirp_open = capture_start || chirp_join;
  assign header_begun = header_step != 0;

  assign window_sample = frame_open && window_left != 0 && window_countdown == 0;
  assign window_last = window_sample && window_left == 12'd1;
  assign window_word = {{2{window_q[13]}}, window_q, {2{window_i[13]}}, window_i};
  assign abort_now = capturing && !aborting &&
                     (early || (gap_event && chirps_seen != frame_chirps) || !aligned);

  assign word_push = window_sample && (half_full || window_last);
  assign word_in = half_full ? {window_word, half_word} : {32'b0, window_word};

  // Next token, in stream order
  assign output_load = !token_valid || token_ready;
  assign emit_word = output_load && word_count != 0 && (older_words != 0 || !header_pending);
  assign emit_header = output_load && capturing && header_pending && older_words == 0 &&
                       (!aborting || header_begun);
  assign emit_end = output_load && capturing && !word_push &&
                    (aborting ? (header_pending ? !header_begun && older_words == 0
                                                : word_count == 0)
                              : finishing && !header_pending && word_count == 0);
  assign word_pop = emit_word;

  always_comb begin
    case (header_step)
      2'd0: header_token = {KIND_START, 54'b0, header_chirp, buffer};
      2'd1: header_token = {KIND_DATA, 9'b0, header_chirp, header_timestamp};
      default: header_token = {KIND_DATA, 20'b0, frame_samples, header_offset};
    endcase
  end

  assign word_overrun = word_push && word_count == 3'(WORD_DEPTH) && !word_pop;
  // A header whose last token leaves in this cycle no longer waits, so the next chirp's
  // header can follow it at once
  assign header_overrun = chirp_accept && !frame_start && frame_open && header_pending &&
                          !(emit_header && header_step == 2'd2);
  assign overrun = capturing && !aborting && (word_overrun || header_overrun);
  assign end_pushed = emit_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_data <= '0;
    end else if (link_reset) begin
      token_valid <= 1'b0;
    end else if (output_load) begin
      token_valid <= emit_word || emit_header || emit_end;
      if (emit_word) token_data <= {KIND_DATA, words[word_read]};
      else if (emit_header) token_data <= header_token;
      else token_data <= {KIND_END, frame_offset_setting, 16'b0, chirps_written, frame_chirps,
                          frame_samples, buffer, aborting};
    end
  end

  always_ff @(posedge clk) begin
    if (word_push && !word_overrun) words[word_write] <= word_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= '0;
      word_read <= '0;
      word_count <= '0;
      older_words <= '0;
    end else if (link_reset || end_pushed) begin
      word_read <= word_write;
      word_count <= '0;
      older_words <= '0;
    end else begin
      word_write <= word_write + 2'(word_push && !word_overrun);
      word_read <= word_read + 2'(word_pop);
      word_count <= word_count + 3'(word_push && !word_overrun) - 3'(word_pop);
      if (chirp_join)
        older_words <= word_count + 3'(word_push && !word_overrun) - 3'(word_pop);
      else if (word_pop && older_words != 0)
        older_words <= older_words - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      aborting <= 1'b0;
      finishing <= 1'b0;
      chirps_written <= '0;
      header_pending <= 1'b0;
      header_step <= '0;
      header_chirp <= '0;
      header_timestamp <= '0;
      header_offset <= '0;
      window_countdown <= '0;
      window_left <= '0;
      half_full <= 1'b0;
      half_word <= '0;
      capture_overrun <= 1'b0;
    end else begin
      capture_overrun <= 1'b0;

      if (link_reset) begin
        capturing <= 1'b0;
        aborting <= 1'b0;
        finishing <= 1'b0;
      end else if (!capturing) begin
        if (capture_start) begin
          capturing <= 1'b1;
          aborting <= 1'b0;
          finishing <= 1'b0;
          chirps_written <= '0;
          half_full <= 1'b0;
        end
      end else if (end_pushed) begin
        capturing <= 1'b0;
        aborting <= 1'b0;
        finishing <= 1'b0;
      end else if (overrun) begin
        aborting <= 1'b1;
        capture_overrun <= 1'b1;
      end else if (abort_now) begin
        aborting <= 1'b1;
      end

      // Header tokens
      if (emit_header) begin
        header_step <= header_step == 2'd2 ? 2'd0 : header_step + 1'b1;
        if (header_step == 2'd0) chirps_written <= chirps_written + 1'b1;
      end
      if (chirp_open) begin
        header_pending <= 1'b1;
        header_step <= '0;
        header_chirp <= frame_start ? 7'd0 : chirps_seen[6:0];
        header_timestamp <= timestamp;
        header_offset <= frame_start ? 32'd0 : 32'(timestamp - frame_first);
      end else if (!capturing || (emit_header && header_step == 2'd2)) begin
        header_pending <= 1'b0;
      end

      // Window of the newest chirp
      if (chirp_accept) begin
        window_countdown <= frame_start ? setting_offset : frame_offset_setting;
        window_left <= frame_start ? setting_samples : frame_samples;
      end else if (window_left != 0) begin
        if (window_countdown != 0) begin
          window_countdown <= window_countdown - 1'b1;
        end else begin
          window_left <= window_left - 1'b1;
          if (window_left == 12'd1 && chirps_seen == frame_chirps) finishing <= 1'b1;
        end
      end

      // Sample packing
      if (window_sample) begin
        if (half_full || window_last) begin
          half_full <= 1'b0;
        end else begin
          half_full <= 1'b1;
          half_word <= window_word;
        end
      end
    end
  end

  // Trace words. Each cycle's sample goes out with its own trigger, its frame start and
  // whether it lies in a chirp's window, which is known only one cycle after the sample.
  logic trigger_delayed, frame_start_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_delayed <= 1'b0;
      frame_start_delayed <= 1'b0;
      trace_sample <= '0;
      trace_trigger <= 1'b0;
      trace_window <= 1'b0;
      trace_frame_start <= 1'b0;
    end else begin
      trigger_delayed <= trigger;
      frame_start_delayed <= frame_start;
      trace_sample <= {window_q, window_i};
      trace_trigger <= trigger_delayed;
      trace_window <= window_left != 0 && window_countdown == 0;
      trace_frame_start <= frame_start_delayed;
    end
  end

endmodule
