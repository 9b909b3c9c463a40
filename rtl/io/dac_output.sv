// DAC output
//
// We detect frames on our own synchronized trigger and queue each trigger with its frame
// offset and due cycle. Once the previous chirp has left the replay stream, the trigger at
// the front is matched against the chirp at the head of the stream. A matched chirp is
// emitted from the due cycle on, and every other trigger gets zero. Unplayable chirps are
// dropped here, so a skip or end request only saves the reader their fetches.
module dac_output (
  input  logic        clk,
  input  logic        clk_90,
  input  logic        rst_n,

  input  logic        chirp_trigger,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        replay_enable,
  input  logic [23:0] frame_gap,
  input  logic [15:0] replay_latency,

  input  logic        fifo_read_valid,
  output logic        fifo_read_enable,
  // The frame tag and the spare token bits are not needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [65:0] fifo_read_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        fifo_in_reset,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [35:0] request_data,

  output logic        dac_clk,
  output logic [13:0] dac_data,

  output logic [15:0] replay_frame,
  output logic        frame_replayed,
  output logic        skipped_chirp,
  output logic        stream_underrun,

  // trace words, one cycle behind the DAC pins and the trigger edge
  output logic [27:0] trace_sample,
  output logic        trace_trigger,
  output logic        trace_echo,
  output logic        trace_frame_start
);

  // A trigger is due DUE_SLACK + REPLAY_LATENCY cycles after it is seen, and its chirp is
  // playable only if matched at least LEAD cycles before that. Two output registers follow.
  localparam int DUE_SLACK = 10;
  localparam int LEAD = 4;
  localparam int TRIGGER_DEPTH = 32;
  localparam int SAMPLE_DEPTH = 16;

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_FRAME = 2'b11;
  localparam logic [1:0] REQUEST_SKIP = 2'b01;
  localparam logic [1:0] REQUEST_END = 2'b10;

  // Settings crossing
  localparam int SETTINGS_WIDTH = 41;

  logic [SETTINGS_WIDTH-1:0] settings_core, settings_sent, settings_received;
  logic settings_send_valid, settings_send_ready, settings_received_valid;
  logic settings_loaded;
  logic setting_enable;
  logic [23:0] setting_gap;
  logic [15:0] setting_latency;

  assign settings_core = {replay_enable, frame_gap, replay_latency};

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
      {setting_enable, setting_gap, setting_latency} <= '0;
    end else if (settings_received_valid) begin
      settings_loaded <= 1'b1;
      {setting_enable, setting_gap, setting_latency} <= settings_received;
    end
  end

  // Cycle count and trigger edge
  logic [31:0] now;
  logic trigger_sync, trigger_last, trigger;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) now <= '0;
    else now <= now + 1'b1;
  end

  chip_sync #(.WIDTH(1), .STAGES(2)) trigger_synchronizer (
    .clk(clk),
    .rst_n(rst_n),
    .d(chirp_trigger),
    .q(trigger_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) trigger_last <= 1'b0;
    else trigger_last <= trigger_sync;
  end

  assign trigger = trigger_sync && !trigger_last;

  // Frame detection
  logic [23:0] quiet;
  logic frame_active, frame_start, gap_event;
  logic [31:0] frame_first;
  logic [15:0] frame_latency;
  logic frame_mute;

  assign frame_start = trigger && settings_loaded && quiet >= setting_gap;
  assign gap_event = frame_active &&
                     (trigger ? quiet >= setting_gap : quiet + 24'd1 >= setting_gap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      frame_active <= 1'b0;
      frame_first <= '0;
      frame_latency <= '0;
      frame_mute <= 1'b0;
    end else begin
      if (trigger) quiet <= '0;
      else if (quiet != '1) quiet <= quiet + 1'b1;

      if (frame_start) begin
        frame_active <= 1'b1;
        frame_first <= now;
        frame_latency <= setting_latency;
        frame_mute <= !setting_enable;
      end else if (gap_event) begin
        frame_active <= 1'b0;
      end
    end
  end

  // Trigger queue. A frame whose first trigger overflowed is an orphan, and its other
  // triggers must neither join the echo before it nor be counted.
  typedef struct packed {
    logic        first;
    logic        orphan;
    logic        mute;
    logic [31:0] offset;
    logic [31:0] due;
  } trigger_entry_t;

  trigger_entry_t trigger_queue [TRIGGER_DEPTH];
  trigger_entry_t entry, incoming, following;
  logic [$clog2(TRIGGER_DEPTH):0] trigger_count;
  logic [$clog2(TRIGGER_DEPTH)-1:0] trigger_write, trigger_read;
  logic [$clog2(TRIGGER_DEPTH):0] count_pushed;
  logic trigger_push, trigger_pop, trigger_overflow;
  logic entry_late, entry_late_next, following_late;
  logic frame_orphan;

  assign incoming.first = frame_start;
  assign incoming.orphan = !frame_start && frame_orphan;
  assign incoming.mute = frame_start ? !setting_enable : frame_mute;
  assign incoming.offset = frame_start ? 32'd0 : now - frame_first;
  assign incoming.due = now + 32'(DUE_SLACK) +
                        {16'b0, frame_start ? setting_latency : frame_latency};
  assign trigger_push = trigger && (frame_start || (frame_active && !gap_event)) &&
                        trigger_count != ($clog2(TRIGGER_DEPTH)+1)'(TRIGGER_DEPTH);
  assign trigger_overflow = trigger && (frame_start || (frame_active && !gap_event)) &&
                            trigger_count == ($clog2(TRIGGER_DEPTH)+1)'(TRIGGER_DEPTH);
  assign following = trigger_queue[trigger_read + 1'b1];
  assign count_pushed = trigger_count + ($clog2(TRIGGER_DEPTH)+1)'(trigger_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) frame_orphan <= 1'b0;
    else if (frame_start) frame_orphan <= trigger_overflow;
  end

  // The front entry and whether it is late are kept in registers, so every decision starts
  // from a flop. A new trigger is never late in its first cycle at the front, because its due
  // cycle lies at least nine cycles ahead then.
  assign entry_late_next = $signed(entry.due - now - 32'd1) < LEAD;
  assign following_late = $signed(following.due - now - 32'd1) < LEAD;

  always_ff @(posedge clk) begin
    if (trigger_push) trigger_queue[trigger_write] <= incoming;
    if (trigger_pop) begin
      entry <= trigger_count == 1 ? incoming : following;
      entry_late <= trigger_count != 1 && following_late;
    end else if (trigger_count == 0) begin
      entry <= incoming;
      entry_late <= 1'b0;
    end else begin
      entry_late <= entry_late_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_count <= '0;
      trigger_write <= '0;
      trigger_read <= '0;
    end else begin
      trigger_write <= trigger_write + trigger_push;
      if (trigger_pop) trigger_read <= trigger_read + 1'b1;
      trigger_count <= trigger_pop ? count_pushed - 1'b1 : count_pushed;
    end
  end

  // Replay stream tokens. An sdram reset empties the replay FIFO under us, so the stream
  // counts as empty until we have seen the reset end.
  logic stream_valid;
  logic [1:0] head_kind;
  logic head_frame, head_header, head_data;
  logic [15:0] head_number;
  logic [1:0] head_sequence;
  logic head_last;
  logic [11:0] head_samples;
  logic [31:0] head_offset;

  assign stream_valid = fifo_read_valid && !fifo_in_reset;
  assign head_kind = fifo_read_data[65:64];
  assign head_frame = stream_valid && head_kind == KIND_FRAME;
  assign head_header = stream_valid && head_kind == KIND_HEADER;
  assign head_data = stream_valid && head_kind == KIND_DATA;
  assign head_number = fifo_read_data[15:0];
  assign head_sequence = fifo_read_data[17:16];
  assign head_last = fifo_read_data[55];
  assign head_samples = fifo_read_data[43:32];
  assign head_offset = fifo_read_data[31:0];

  // Matching arithmetic. Twice a difference is compared with N through the difference's low
  // twelve bits, which keeps the compare to a short carry chain after the subtraction.
  function automatic logic twice_below(logic [32:0] difference, logic [11:0] span);
    return difference[32] || (difference[31:12] == '0 && {difference[11:0], 1'b0} < {1'b0, span});
  endfunction

  logic [32:0] head_after_entry, entry_after_head, head_after_seek;
  logic head_matches, head_later, head_sought, after_busy;
  logic [31:0] seek_offset;
  logic [31:0] busy_until;
  logic schedule_busy;

  assign head_after_entry = {1'b0, head_offset} - {1'b0, entry.offset};
  assign entry_after_head = {1'b0, entry.offset} - {1'b0, head_offset};
  assign head_after_seek = {1'b0, head_offset} - {1'b0, seek_offset};
  assign head_matches = twice_below(entry_after_head, head_samples) &&
                        twice_below(head_after_entry, head_samples);
  assign head_later = !twice_below(head_after_entry, head_samples);
  assign head_sought = twice_below(head_after_seek, head_samples);
  assign after_busy = !schedule_busy || $signed(entry.due - busy_until) > 0;

  // Stream state
  typedef enum logic [1:0] {HEAD, PUSH, SEEK, DROP} stream_state_t;

  stream_state_t state;
  logic echo_loaded, echo_exhausted;
  logic [1:0] echo_sequence;
  logic [10:0] words_left;
  logic [11:0] push_left;

  logic close_echo, decide, evaluate, entry_opened, drop_ongoing;
  logic play, skip, seek;
  logic frame_bind;

  logic [4:0] sample_count;
  logic descriptor_free;
  logic [1:0] sample_push;
  logic [1:0] push_tag;
  logic push_starved;

  logic request_new;
  logic [1:0] request_kind;
  logic [31:0] request_offset;

  // The echo closes when the front trigger belongs to a later frame, or with the queue
  // empty when its frame has ended or a newer frame has started as an orphan
  assign close_echo = !fifo_in_reset && echo_loaded && (state == HEAD || state == SEEK) &&
                      (trigger_count != 0 ? (entry.first && !entry_opened) || entry.orphan
                                          : !frame_active || frame_orphan);
  assign decide = !fifo_in_reset && !close_echo && trigger_count != 0 && descriptor_free;
  assign evaluate = state == HEAD && decide;

  always_comb begin
    play = 1'b0;
    skip = 1'b0;
    seek = 1'b0;
    frame_bind = 1'b0;
    trigger_pop = 1'b0;
    fifo_read_enable = 1'b0;
    sample_push = 2'd0;
    request_new = 1'b0;
    request_kind = REQUEST_SKIP;
    request_offset = entry.offset;

    if (close_echo) begin
      if (!echo_exhausted) begin
        request_new = 1'b1;
        request_kind = REQUEST_END;
      end
    end else begin
      case (state)
        HEAD: begin
          if (stream_valid && !head_frame && (!echo_loaded || head_data)) begin
            fifo_read_enable = 1'b1;
          end else if (evaluate) begin
            if (!echo_loaded) begin
              if (entry.first && head_frame && !entry_late) begin
                fifo_read_enable = 1'b1;
                frame_bind = 1'b1;
              end else if (!entry.first || entry_late) begin
                trigger_pop = 1'b1;
              end
            end else if (echo_exhausted || head_frame) begin
              trigger_pop = 1'b1;
              skip = 1'b1;
            end else if (!head_header) begin
              if (entry_late) begin
                trigger_pop = 1'b1;
                skip = 1'b1;
              end
            end else if (head_matches && !entry_late && after_busy) begin
              trigger_pop = 1'b1;
              fifo_read_enable = 1'b1;
              play = 1'b1;
            end else if (head_later) begin
              trigger_pop = 1'b1;
              skip = 1'b1;
            end else begin
              trigger_pop = 1'b1;
              skip = 1'b1;
              seek = 1'b1;
              request_new = 1'b1;
            end
          end
        end

        PUSH: begin
          if (head_data && sample_count <= 5'(SAMPLE_DEPTH - 2)) begin
            fifo_read_enable = 1'b1;
            sample_push = push_left == 12'd1 ? 2'd1 : 2'd2;
          end
        end

        // With the stream empty, triggers still get zero once they are late
        SEEK: begin
          if (head_data || (head_header && head_sought)) begin
            fifo_read_enable = 1'b1;
          end else if (decide && !stream_valid && !echo_exhausted && entry_late) begin
            trigger_pop = 1'b1;
            skip = 1'b1;
          end
        end

        // No echo is loaded here, so the next frame's triggers can only be given up. The
        // first drop cycle takes no decision, as closing with chirps left costs two cycles.
        DROP: begin
          if (stream_valid && !head_frame) fifo_read_enable = 1'b1;
          if (decide && drop_ongoing && (!entry.first || entry_late)) trigger_pop = 1'b1;
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEAD;
      drop_ongoing <= 1'b0;
      entry_opened <= 1'b0;
      echo_loaded <= 1'b0;
      echo_exhausted <= 1'b0;
      echo_sequence <= '0;
      words_left <= '0;
      push_left <= '0;
      push_tag <= '0;
      seek_offset <= '0;
      replay_frame <= '0;
      frame_replayed <= 1'b0;
    end else begin
      frame_replayed <= 1'b0;
      drop_ongoing <= state == DROP;

      if (trigger_pop) entry_opened <= 1'b0;
      else if (frame_bind) entry_opened <= 1'b1;

      // The reader starts again after an sdram reset, so the echo is dropped without an end
      // request and the stream waits for the next FRAME token
      if (fifo_in_reset) begin
        echo_loaded <= 1'b0;
        echo_exhausted <= 1'b0;
        state <= HEAD;
      end else if (close_echo) begin
        echo_loaded <= 1'b0;
        echo_exhausted <= 1'b0;
        if (echo_exhausted) state <= HEAD;
        else state <= DROP;
      end else begin
        case (state)
          HEAD: begin
            if (frame_bind) begin
              echo_loaded <= 1'b1;
              echo_exhausted <= 1'b0;
              echo_sequence <= head_sequence;
              if (!entry.mute) begin
                replay_frame <= head_number;
                frame_replayed <= 1'b1;
              end
            end
            if (play) begin
              state <= PUSH;
              words_left <= 11'((head_samples + 12'd1) >> 1);
              push_left <= head_samples;
              push_tag <= push_tag + 1'b1;
              if (head_last) echo_exhausted <= 1'b1;
            end
            if (seek) begin
              state <= SEEK;
              seek_offset <= entry.offset;
            end
          end

          // A chirp that has run dry gives the stream back at once. HEAD drops the rest of
          // its words as they come, so none is played late, and decides the next trigger
          // even if they never come, as after a core reset.
          PUSH: begin
            if (fifo_read_enable) begin
              words_left <= words_left - 1'b1;
              push_left <= push_left - 12'(sample_push);
              if (words_left == 11'd1) state <= HEAD;
            end else if (stream_valid && !head_data) begin
              state <= HEAD;
            end
            if (push_starved) state <= HEAD;
          end

          SEEK: begin
            if (head_header && fifo_read_enable && head_last) echo_exhausted <= 1'b1;
            if (head_frame) echo_exhausted <= 1'b1;
            if (head_frame || (head_header && !fifo_read_enable) || (echo_exhausted && !head_data))
              state <= HEAD;
          end

          DROP: begin
            if (head_frame) state <= HEAD;
          end

          default: state <= HEAD;
        endcase
      end
    end
  end

  // Skipped chirp count. An overflow and a skip decision in one cycle give a second pulse
  // in the next cycle. An overflow needs a full queue and trigger edges are at least two
  // cycles apart, so no more than one pulse is ever owed.
  logic skip_counted, skip_pending;

  assign skip_counted = skip && !entry.mute;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skipped_chirp <= 1'b0;
      skip_pending <= 1'b0;
    end else begin
      skipped_chirp <= skip_counted || trigger_overflow || skip_pending;
      skip_pending <= (skip_counted && trigger_overflow) ||
                      (skip_pending && (skip_counted || trigger_overflow));
    end
  end

  // Skip and end requests, newest first
  logic request_pending;
  logic [35:0] request_pending_data, request_word;

  assign request_word = {request_offset, echo_sequence, request_kind};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_pending_data <= '0;
      request_valid <= 1'b0;
      request_data <= '0;
    end else if (fifo_in_reset) begin
      request_pending <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      if (request_valid && request_ready) request_valid <= 1'b0;

      if (!request_valid || request_ready) begin
        if (request_new) begin
          request_valid <= 1'b1;
          request_data <= request_word;
          request_pending <= 1'b0;
        end else if (request_pending) begin
          request_valid <= 1'b1;
          request_data <= request_pending_data;
          request_pending <= 1'b0;
        end
      end else if (request_new) begin
        request_pending <= 1'b1;
        request_pending_data <= request_word;
      end
    end
  end

  // Chirp schedule: the chirp being emitted and at most two waiting. Each chirp's samples
  // carry its tag through the sample queue and a chirp takes only its own, because a chirp
  // cut short in the stream (the reader stops a frame at a core reset) can be followed there
  // by a later chirp's samples.
  typedef struct packed {
    logic        mute;
    logic [1:0]  tag;
    logic [11:0] samples;
    logic [31:0] due;
  } chirp_entry_t;

  chirp_entry_t scheduled [2];
  chirp_entry_t next_chirp;
  logic [1:0] scheduled_count;
  logic scheduled_read;
  logic emitting, emit_mute, emit_start, emit_sample;
  logic emit_starved, starved;
  logic [11:0] emit_left;
  logic [1:0] emit_tag, current_tag;
  logic head_ready, sample_missing;

  assign next_chirp = scheduled[scheduled_read];
  assign descriptor_free = scheduled_count != 2'd2;
  assign emit_start = !emitting && scheduled_count != 0 && $signed(next_chirp.due - now) <= 0;
  assign emit_sample = emit_start || emitting;
  assign current_tag = emit_start ? next_chirp.tag : emit_tag;
  assign sample_missing = emit_sample && !head_ready;
  // Once the chirp being pushed is being emitted, the queue holds none but its samples, so an
  // empty queue stands for a missing sample and keeps the tag read off this path
  assign push_starved = emit_sample && sample_count == 0 && push_tag == current_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scheduled_count <= '0;
      scheduled_read <= 1'b0;
      scheduled[0] <= '0;
      scheduled[1] <= '0;
      schedule_busy <= 1'b0;
      busy_until <= '0;
      emitting <= 1'b0;
      emit_mute <= 1'b0;
      emit_left <= '0;
      emit_tag <= '0;
      emit_starved <= 1'b0;
    end else if (fifo_in_reset) begin
      scheduled_count <= '0;
      schedule_busy <= 1'b0;
      emitting <= 1'b0;
    end else begin
      // Underrun: the chirp has run dry and stays zero to its end
      if (sample_missing) emit_starved <= 1'b1;
      else if (emit_start) emit_starved <= 1'b0;

      if (play) begin
        scheduled[scheduled_read ^ scheduled_count[0]] <= {entry.mute, push_tag + 2'd1, head_samples,
                                                           entry.due};
        schedule_busy <= 1'b1;
        busy_until <= entry.due + {20'b0, head_samples} - 32'd1;
      end else if (schedule_busy && $signed(busy_until - now) < 0) begin
        schedule_busy <= 1'b0;
      end
      scheduled_count <= scheduled_count + 2'(play) - 2'(emit_start);
      if (emit_start) scheduled_read <= !scheduled_read;

      if (emit_start) begin
        emitting <= next_chirp.samples != 12'd1;
        emit_left <= next_chirp.samples - 12'd1;
        emit_mute <= next_chirp.mute;
        emit_tag <= next_chirp.tag;
      end else if (emitting) begin
        emit_left <= emit_left - 1'b1;
        if (emit_left == 12'd1) emitting <= 1'b0;
      end
    end
  end

  // Sample queue between the stream and the output
  logic [27:0] sample_queue [SAMPLE_DEPTH];
  logic [1:0] sample_tags [SAMPLE_DEPTH];
  logic [$clog2(SAMPLE_DEPTH)-1:0] sample_write, sample_read;
  logic sample_pop;
  logic [1:0] sample_added;
  logic [27:0] word_low, word_high;

  assign word_low = {fifo_read_data[29:16], fifo_read_data[13:0]};
  assign word_high = {fifo_read_data[61:48], fifo_read_data[45:32]};
  assign head_ready = sample_count != 0 && sample_tags[sample_read] == current_tag;
  assign sample_pop = emit_sample && head_ready;
  // Words that arrive in the cycle their chirp runs dry are written but not added, which keeps
  // the run-dry test off the queue's write enables
  assign sample_added = push_starved ? 2'd0 : sample_push;

  always_ff @(posedge clk) begin
    if (sample_push != 0) begin
      sample_queue[sample_write] <= word_low;
      sample_tags[sample_write] <= push_tag;
    end
    if (sample_push == 2'd2) begin
      sample_queue[sample_write + 1'b1] <= word_high;
      sample_tags[sample_write + 1'b1] <= push_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_write <= '0;
      sample_read <= '0;
      sample_count <= '0;
    end else if (fifo_in_reset) begin
      // Samples of chirps dropped with the FIFO would block the next chirp's own
      sample_write <= '0;
      sample_read <= '0;
      sample_count <= '0;
    end else begin
      sample_write <= sample_write + $clog2(SAMPLE_DEPTH)'(sample_added);
      sample_read <= sample_read + $clog2(SAMPLE_DEPTH)'(sample_pop);
      sample_count <= sample_count + 5'(sample_added) - 5'(sample_pop);
    end
  end

  // Output registers and DDR cells
  logic [13:0] out_i, out_q;
  logic emit_muted;

  assign emit_muted = emit_start ? next_chirp.mute : emit_mute;
  assign starved = emitting && emit_starved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
      stream_underrun <= 1'b0;
    end else begin
      stream_underrun <= sample_missing && !starved;
      if (sample_pop && !emit_muted) begin
        out_i <= sample_queue[sample_read][13:0];
        out_q <= sample_queue[sample_read][27:14];
      end else begin
        out_i <= '0;
        out_q <= '0;
      end
    end
  end

  // Trace words. The pin copy holds what chip_ddr_out shows in the same cycle.
  logic        out_echo, pin_echo;
  logic [27:0] pin_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_echo <= 1'b0;
      pin_echo <= 1'b0;
      pin_sample <= '0;
      trace_sample <= '0;
      trace_echo <= 1'b0;
      trace_trigger <= 1'b0;
      trace_frame_start <= 1'b0;
    end else begin
      out_echo <= sample_pop && !emit_muted;
      pin_echo <= out_echo;
      pin_sample <= {out_q, out_i};
      trace_sample <= pin_sample;
      trace_echo <= pin_echo;
      trace_trigger <= trigger;
      trace_frame_start <= frame_start;
    end
  end

  chip_ddr_out #(.WIDTH(14)) data_output (
    .clk(clk),
    .rst_n(rst_n),
    .d_rise(out_i),
    .d_fall(out_q),
    .q(dac_data)
  );

  // The forwarded clock runs through reset, so the DAC stays clocked and shows zero
  chip_ddr_out #(.WIDTH(1)) clock_output (
    .clk(clk_90),
    .rst_n(1'b1),
    .d_rise(1'b1),
    .d_fall(1'b0),
    .q(dac_clk)
  );

endmodule
