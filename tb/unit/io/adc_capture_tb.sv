// adc_capture from serial lane bits to capture tokens, against the frame rules
`timescale 1ns / 1ps

module adc_capture_tb;

  localparam real PERIOD = 16.0;
  // pin edge to the registered trigger, and the word of a cycle to its registered sample
  localparam int TRIGGER_CYCLES = 3;

  logic clk = 1'b0, core_clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;
  always #10 core_clk = !core_clk;

  int cycle = -1;
  always @(posedge clk) cycle <= cycle + 1;

  // Device under test
  logic rst_n = 1'b0, board_rst_n = 1'b0, core_rst_n = 1'b0;
  logic [3:0][6:0] data_word;
  logic [6:0] frame_word;
  logic align, aligned;
  logic chirp_trigger = 1'b0;
  logic [47:0] timestamp;
  logic timestamp_enable = 1'b1;
  logic capture_enable = 1'b1;
  logic [11:0] samples_per_chirp = 12'd20;
  logic [7:0] chirps_per_frame = 8'd4;
  logic [15:0] capture_offset = 16'd5;
  logic [23:0] frame_gap = 24'd100;
  logic grant_valid = 1'b0, grant_ready;
  logic [2:0] grant_buffer = 3'd0;
  logic token_valid, token_ready;
  logic [65:0] token_data;
  logic early_trigger, incomplete_frame, extra_trigger, capture_overrun;
  logic sdram_in_reset, core_in_reset, fifo_rst_n;
  logic [27:0] trace_sample;
  logic trace_trigger, trace_window, trace_frame_start;

  adc_capture dut (.*);

  // Resets of the sdram and core domains, seen through synchronizers as at the top level
  logic sdram_rst_n = 1'b1, core_domain_rst_n = 1'b1;
  logic link_reset;

  chip_sync #(.WIDTH(2), .RESET_VALUE(2'b11)) link_reset_sync (
    .clk(clk), .rst_n(rst_n), .d({!sdram_rst_n, !core_domain_rst_n}),
    .q({sdram_in_reset, core_in_reset}));

  assign link_reset = sdram_in_reset || core_in_reset;

  // Scenario
  string scenario;
  int trigger_cycles[$];
  int run_cycles = 3000;
  int pulse_cycles = 3;
  int stall_from[$], stall_to[$];
  int ready_percent = 100;
  int reset_cycle = -1, reset_length = 0;
  int core_reset_cycle = -1;
  int setting_changes[int];       // cycle -> new SAMPLES_PER_CHIRP
  int offset_changes[int];        // cycle -> new CAPTURE_OFFSET
  int enable_changes[int];        // cycle -> capture enable
  int expect_overruns = 0;
  int expect_extra = -1;
  int start_slip = 3;
  int link_reset_cycles[$];       // sdram or core reset, 160 cycles from each
  bit link_reset_core = 1'b0;
  int expect_link_drops = 0;
  int expect_abort_tokens[$];     // tokens before each aborted END, in order
  bit expect_aborted[$];          // abort bit of each END, in order
  int slip_cycles[$];             // cycles in which every lane slips by one bit

  function automatic void add_frame(int start, int chirps, int interval, int missing_from = -1,
                                    int early_chirp = -1, int early_by = 0, int extra = 0);
    for (int k = 0; k < chirps; k++) begin
      if (missing_from >= 0 && k >= missing_from) break;
      trigger_cycles.push_back(start + k * interval - (k == early_chirp ? early_by : 0));
    end
    for (int k = 0; k < extra; k++) trigger_cycles.push_back(start + (chirps + k) * interval);
  endfunction

  // One frame per shape, 250 cycles apart, with N and CAPTURE_OFFSET written well ahead of it
  int next_start = 400;

  function automatic void add_shape(int samples, int offset, int chirps, int interval, bit aborted);
    setting_changes[next_start - 120] = samples;
    offset_changes[next_start - 120] = offset;
    add_frame(next_start, chirps, interval);
    expect_aborted.push_back(aborted);
    next_start += 250;
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    case (scenario)
      "basic": begin
        add_frame(400, 4, 40);
        add_frame(800, 4, 40);
        add_frame(1200, 4, 40);
        ready_percent = 70;
      end
      "rules": begin
        add_frame(400, 4, 40, -1, 2, 20);       // early trigger: chirp 2 inside chirp 1's window
        add_frame(800, 4, 40, 3);               // incomplete: three chirps
        add_frame(1200, 4, 40, -1, -1, 0, 2);   // two extra triggers
        add_frame(1700, 4, 40);
        run_cycles = 2300;
      end
      "tight": begin
        // odd samples, no offset, each trigger right after the previous window
        samples_per_chirp = 12'd7;
        capture_offset = 16'd0;
        chirps_per_frame = 8'd6;
        add_frame(400, 6, 7);
        add_frame(700, 6, 8);
        run_cycles = 1200;
      end
      "overrun": begin
        add_frame(400, 4, 40);
        add_frame(800, 4, 40);
        stall_from = '{420};
        stall_to = '{700};
        expect_overruns = 1;
        run_cycles = 1400;
      end
      "settings": begin
        add_frame(400, 4, 60);
        add_frame(900, 4, 60);
        add_frame(1400, 4, 60);
        setting_changes[500] = 33;              // mid-frame, applies from the frame at 900
        enable_changes[1100] = 0;               // the frame at 1400 is not captured
        core_reset_cycle = 700;                 // the settings crossing restarts
        run_cycles = 2000;
      end
      "reset": begin
        add_frame(400, 4, 40);
        add_frame(800, 4, 40);                  // reset during chirp 1
        add_frame(1100, 4, 40);
        add_frame(1500, 4, 40);
        reset_cycle = 860;
        reset_length = 8;
        run_cycles = 2100;
      end
      "in_window": begin
        // a gap shorter than the window, with full-gap triggers inside the last window
        chirps_per_frame = 8'd1;
        frame_gap = 24'd10;
        add_frame(400, 1, 40);
        trigger_cycles.push_back(424);          // last cycle of the window, extra
        trigger_cycles.push_back(430);          // window over, gap restarted at 424, extra
        add_frame(800, 1, 40);
        trigger_cycles.push_back(815);          // mid-window, extra
        add_frame(1200, 1, 40);
        expect_extra = 3;
        run_cycles = 1600;
      end
      "sdram_reset", "core_reset": begin
        add_frame(400, 4, 40);
        add_frame(800, 4, 40);                  // reset during chirp 1
        add_frame(1200, 4, 40);
        add_frame(1700, 4, 40);                 // reset before it, with the grant held
        add_frame(2100, 4, 40);
        link_reset_cycles = '{860, 1450};
        link_reset_core = scenario == "core_reset";
        expect_link_drops = 1;
        ready_percent = 70;
        run_cycles = 2600;
      end
      "abort_header": begin
        // one-sample chirps two cycles apart, so chirp 1 comes while chirp 0's header is
        // leaving, the second time with the FIFO full over the header
        samples_per_chirp = 12'd1;
        chirps_per_frame = 8'd16;
        capture_offset = 16'd0;
        pulse_cycles = 1;
        add_frame(400, 16, 2);
        add_frame(800, 16, 10);
        add_frame(1200, 16, 2);
        stall_from = '{1205};
        stall_to = '{1215};
        expect_overruns = 2;
        expect_abort_tokens = '{4, 4};
        run_cycles = 1600;
      end
      "abort_early": begin
        // an early trigger in chirp 0's header cycles, the same with the FIFO full over the
        // header, and one while chirp 0's last words still wait ahead of chirp 1's START
        capture_offset = 16'd0;
        pulse_cycles = 1;
        add_frame(400, 4, 40, -1, 1, 38);
        add_frame(800, 4, 40, -1, 1, 38);
        stall_from.push_back(805);
        stall_to.push_back(815);
        add_frame(1200, 4, 20, -1, 2, 18);
        stall_from.push_back(1220);
        stall_to.push_back(1240);
        add_frame(1600, 4, 40);
        expect_abort_tokens = '{4, 4, 13};
        run_cycles = 2000;
      end
      "abort_overrun": begin
        // the word buffer overflows with the FIFO full after chirp 0's START, and again while
        // chirp 0's last words wait ahead of chirp 1's START
        samples_per_chirp = 12'd40;
        chirps_per_frame = 8'd2;
        capture_offset = 16'd0;
        add_frame(400, 2, 60);
        stall_from.push_back(404);
        stall_to.push_back(430);
        add_frame(800, 2, 40);
        stall_from.push_back(840);
        stall_to.push_back(870);
        add_frame(1200, 2, 60);
        expect_overruns = 2;
        expect_abort_tokens = '{7, 23};
        run_cycles = 1600;
      end
      "abort_align": begin
        // the lanes slip while chirp 0's header is leaving, and have aligned again by the
        // next frame
        capture_offset = 16'd0;
        add_frame(400, 4, 40);
        slip_cycles = '{404};
        add_frame(800, 4, 40);
        expect_abort_tokens = '{4};
        run_cycles = 1200;
      end
      "end_held": begin
        // the FIFO holds the frame's last words and END past the next frame start, which
        // finds the capture busy and must leave that frame alone
        chirps_per_frame = 8'd2;
        frame_gap = 24'd60;
        add_frame(400, 2, 40);
        add_frame(520, 2, 40);
        stall_from = '{464};
        stall_to = '{600};
        add_frame(800, 2, 40);
        run_cycles = 1200;
      end
      "token_limit": begin
        // 16 chirps exactly 3 + ceil(N / 2) cycles apart, for every offset that is not early
        chirps_per_frame = 8'd16;
        pulse_cycles = 2;
        for (int samples = 1; samples <= 6; samples++)
          for (int offset = 0; offset + samples <= 3 + (samples + 1) / 2; offset++)
            add_shape(samples, offset, 16, 3 + (samples + 1) / 2, 1'b0);
        run_cycles = next_start;
      end
      "token_close": begin
        // five chirps closer than 3 + ceil(N / 2) cycles and not early overrun, and a frame
        // at the limit after them is whole
        chirps_per_frame = 8'd5;
        pulse_cycles = 1;
        for (int samples = 1; samples <= 6; samples++)
          for (int interval = 2; interval < 3 + (samples + 1) / 2; interval++)
            for (int offset = 0; offset + samples <= interval; offset++) begin
              add_shape(samples, offset, 5, interval, 1'b1);
              expect_overruns++;
            end
        add_shape(5, 0, 5, 6, 1'b0);
        run_cycles = next_start;
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
  end

  // Serial lanes: lane 0 carries I bits 13, 11 .. 1, lane 1 bits 12 .. 0, Q the same on
  // lanes 2 and 3, FCO 1111000, most significant bit first
  function automatic logic [13:0] adc_value(int index, bit q);
    int unsigned h;
    h = index * 2654435761 + (q ? 12345 : 777);
    h = h ^ (h >> 13);
    return h[13:0];
  endfunction

  function automatic bit lane_bit(int lane, longint position);
    int index = int'(position / 7);
    int phase = int'(position % 7);
    if (lane == 4) return phase < 4;
    return adc_value(index, lane >= 2)[13 - 2 * phase - (lane % 2)];
  endfunction

  int slip;
  int slip_change = -1;

  always @(posedge clk) begin
    #1;
    if (cycle == slip_change) slip = (slip + 2) % 7;
    foreach (slip_cycles[k]) if (cycle == slip_cycles[k]) slip = (slip + 1) % 7;
    for (int lane = 0; lane < 5; lane++) begin
      logic [6:0] word;
      for (int j = 0; j < 7; j++) word[6 - j] = lane_bit(lane, 7 * longint'(cycle) + slip + j);
      if (lane == 4) frame_word = word;
      else data_word[lane] = word;
    end
  end

  always @(posedge clk) if (align) slip_change <= cycle + 2;

  // Trigger pin
  always @(posedge clk) begin
    #(PERIOD / 3);
    chirp_trigger = 1'b0;
    foreach (trigger_cycles[k])
      if (cycle >= trigger_cycles[k] && cycle < trigger_cycles[k] + pulse_cycles)
        chirp_trigger = 1'b1;
  end

  // Settings on the core side
  always @(posedge clk) begin
    if (setting_changes.exists(cycle)) samples_per_chirp <= 12'(setting_changes[cycle]);
    if (enable_changes.exists(cycle)) capture_enable <= enable_changes[cycle][0];
    if (offset_changes.exists(cycle)) capture_offset <= 16'(offset_changes[cycle]);
  end

  // Sequencer stand-in: a fresh buffer soon after each END, alternating 0 and 1
  int grants = 0;
  logic [2:0] grant_buffer_held = '0;
  always @(posedge clk) if (grant_valid && grant_ready) grant_buffer_held <= grant_buffer;

  // A grant offered during a reset meets the first cycles after it, which must refuse it.
  // The capture must refuse grants while it sees an sdram or core reset too.
  int grants_in_reset = 0;
  bit stale_grant = 1'b0;
  always @(posedge clk) begin
    if (grant_valid && grant_ready) begin
      if (!rst_n || link_reset) grants_in_reset++;
      grant_valid <= 1'b0;
      grants++;
      stale_grant = 1'b0;
    end else if (!grant_valid && (grant_ready || !rst_n || link_reset) && cycle > 20) begin
      grant_valid <= 1'b1;
      grant_buffer <= 3'(grants % 2);
    end
  end

  // Reference, one step per registered cycle
  typedef struct {
    logic [65:0] tokens[$];
    bit aborted;
    bit captured;
    int samples;
    int offset;
  } frame_t;

  frame_t frames[$];
  int expected_early = 0, expected_incomplete = 0, expected_extra = 0;

  int quiet = 0;
  bit active = 1'b0, dead = 1'b0;
  int seen = 0;
  int frame_samples, frame_chirps, frame_offset;
  longint frame_first;
  int current = -1;
  int window_start = 0, window_left = 0;
  int last_chirp = 0;
  bit half = 1'b0;
  logic [31:0] low_word;
  int setting_delay_samples, setting_delay_enable;
  int samples_history[int], enable_history[int], offset_history[int];
  int frame_index = 0, token_index = 0, starts = 0;
  int errors = 0, link_drops = 0;

  bit trace_frame_start_expected[int], trace_window_expected[int];

  function automatic bit trigger_seen(int c);
    foreach (trigger_cycles[k]) if (trigger_cycles[k] + TRIGGER_CYCLES == c) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] sample_word(int index);
    logic [13:0] i = adc_value(index, 0), q = adc_value(index, 1);
    return {{2{q[13]}}, q, {2{i[13]}}, i};
  endfunction

  always @(negedge clk) begin
    samples_history[cycle] = int'(samples_per_chirp);
    enable_history[cycle] = int'(capture_enable);
    offset_history[cycle] = int'(capture_offset);
    if (!rst_n || cycle < 1) begin
      quiet = 0;
      active = 1'b0;
      current = -1;
      window_left = 0;
    end else begin
      bit trigger, held, gap_event, frame_start, enable_now, accept;
      longint ts;
      int samples_now;
      logic [31:0] word;

      // The frame in hand is dropped without END, and so is all it left in the FIFO
      if (link_reset) begin
        if (current >= 0) link_drops++;
        current = -1;
        while (frames.size() > frame_index) void'(frames.pop_back());
        token_index = 0;
        starts = 0;
        stale_grant = 1'b1;
      end

      // A loss of alignment aborts the frame being captured
      if (!aligned && current >= 0) frames[current].aborted = 1'b1;

      trigger = trigger_seen(cycle);
      held = active && !dead && seen == frame_chirps &&
             cycle + (trigger ? 0 : 1) - last_chirp < frame_offset + frame_samples;
      gap_event = active && !held &&
                  (trigger ? quiet >= int'(frame_gap) : quiet + 1 >= int'(frame_gap));
      frame_start = trigger && quiet >= int'(frame_gap) && !held;
      trace_frame_start_expected[cycle] = frame_start;
      ts = longint'(timestamp);
      samples_now = 0;
      enable_now = 1'b0;

      if (gap_event) begin
        if (!dead && seen != frame_chirps) begin
          expected_incomplete++;
          if (current >= 0 && !frames[current].aborted) frames[current].aborted = 1'b1;
        end
        active = 1'b0;
      end

      if (trigger) begin
        accept = 1'b0;
        if (frame_start) begin
          samples_now = samples_history[cycle - 40];
          enable_now = enable_history[cycle - 40][0];
          active = 1'b1;
          dead = 1'b0;
          seen = 0;
          frame_samples = samples_now;
          frame_chirps = int'(chirps_per_frame);
          frame_offset = offset_history[cycle - 40];
          frame_first = ts;
          accept = 1'b1;
          if (!grant_ready && !dut.capturing && !link_reset && aligned && enable_now) begin
            frame_t f;
            if (stale_grant) begin
              errors++;
              $display("cycle %0d: frame captured on a grant from before the reset", cycle);
            end
            f.aborted = 1'b0;
            f.captured = 1'b1;
            f.samples = frame_samples;
            f.offset = frame_offset;
            frames.push_back(f);
            current = frames.size() - 1;
          end else begin
            current = -1;
          end
        end else if (active && !dead && !gap_event) begin
          if (seen == frame_chirps) begin
            expected_extra++;
          end else if (quiet + 2 <= frame_offset + frame_samples) begin
            expected_early++;
            dead = 1'b1;
            if (current >= 0) frames[current].aborted = 1'b1;
          end else begin
            accept = 1'b1;
          end
        end
        if (accept) begin
          if (current >= 0 && !frames[current].aborted) begin
            frames[current].tokens.push_back({2'b01, 54'b0, 7'(seen), grant_buffer_held});
            frames[current].tokens.push_back({2'b00, 9'b0, 7'(seen), 48'(ts)});
            frames[current].tokens.push_back({2'b00, 20'b0, 12'(frame_samples),
                                              32'(ts - frame_first)});
          end
          window_start = cycle + frame_offset;
          window_left = frame_samples;
          last_chirp = cycle;
          half = 1'b0;
          seen++;
        end
        quiet = 0;
      end else begin
        quiet++;
      end

      // Window, one sample a cycle from the trigger's own sample on
      if (window_left > 0 && cycle >= window_start) begin
        trace_window_expected[cycle] = 1'b1;
        word = sample_word(cycle - 1);
        if (current >= 0 && !frames[current].aborted) begin
          if (half) frames[current].tokens.push_back({2'b00, word, low_word});
          else if (window_left == 1) frames[current].tokens.push_back({2'b00, 32'b0, word});
        end
        low_word = word;
        half = !half && window_left != 1;
        window_left--;
        if (window_left == 0 && seen == frame_chirps && current >= 0 && !frames[current].aborted)
        begin
          frames[current].tokens.push_back({2'b10, 16'(frame_offset), 16'b0, 8'(frame_chirps),
                                            8'(frame_chirps), 12'(frame_samples),
                                            grant_buffer_held, 1'b0});
          current = -1;
        end
      end
    end
  end


  // Trace words: the sample, trigger, window and frame start of the cycle two before, once
  // the lanes are aligned
  int trace_errors = 0, trace_checked = 0, last_reset = 0;
  always @(negedge clk) begin
    if (!rst_n || !aligned) last_reset = cycle;
    else if (cycle > last_reset + 4) begin
      int c = cycle - 2;
      trace_checked++;
      if (trace_sample !== {adc_value(c - 1, 1), adc_value(c - 1, 0)} ||
          trace_trigger !== trigger_seen(c) ||
          trace_window !== trace_window_expected.exists(c) ||
          trace_frame_start !== (trace_frame_start_expected.exists(c) &&
                                 trace_frame_start_expected[c])) begin
        trace_errors++;
        if (trace_errors <= 5)
          $display("cycle %0d: trace word %h trigger %0d window %0d frame %0d for cycle %0d",
                   cycle, trace_sample, trace_trigger, trace_window, trace_frame_start, c);
      end
    end
  end

  // FIFO sink. Its write side is reset by the sdram reset or by fifo_rst_n and, as in
  // cdc_fifo, takes words again two edges after both are released.
  int tokens_received = 0, frames_complete = 0, frames_aborted = 0;
  int since_start = 0, abort_errors = 0, outcome_errors = 0;
  bit show_tokens = $test$plusargs("tokens");
  logic ready_draw, fifo_active;

  chip_sync fifo_reset_sync (
    .clk(clk), .rst_n(sdram_rst_n && fifo_rst_n), .d(1'b1), .q(fifo_active));

  function automatic bit stalled(int c);
    foreach (stall_from[k]) if (c >= stall_from[k] && c < stall_to[k]) return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    ready_draw <= !stalled(cycle) && $urandom_range(99) < ready_percent;
  end

  assign token_ready = ready_draw && fifo_active;

  // A core reset must hold the FIFO in reset from the next cycle on
  logic core_in_reset_before = 1'b0;
  int fifo_reset_errors = 0;
  always @(posedge clk) core_in_reset_before <= core_in_reset;
  always @(negedge clk) if (rst_n && core_in_reset_before && fifo_rst_n) fifo_reset_errors++;

  // A reset drops the frame in progress, tokens already received included
  always @(negedge rst_n) begin
    if (cycle > 0 && frame_index < frames.size()) frames.delete(frame_index);
    token_index = 0;
    starts = 0;
  end

  always @(posedge clk) begin
    // a word taken as the reset is first seen is lost with the FIFO's reset
    if (token_valid && token_ready && rst_n && !link_reset) begin
      tokens_received++;
      if (show_tokens) $display("cycle %0d: token %h", cycle, token_data);
      // the END of each frame against the scenario's list, where it gives one
      if (token_data[65:64] == 2'b10 && frame_index < frames.size() &&
          frames_complete + frames_aborted < expect_aborted.size() &&
          token_data[0] != expect_aborted[frames_complete + frames_aborted]) begin
        outcome_errors++;
        $display("cycle %0d: frame %0d (N %0d, CAPTURE_OFFSET %0d) %s", cycle, frame_index,
                 frames[frame_index].samples, frames[frame_index].offset,
                 token_data[0] ? "aborted, expected whole" : "whole, expected aborted");
      end
      if (frame_index >= frames.size()) begin
        errors++;
        if (errors < 10) $display("cycle %0d: token %h with no frame expected", cycle, token_data);
      end else if (token_data[65:64] == 2'b10 && token_data[0]) begin
        // aborted: everything so far matched, the last chirp's header is whole, and the
        // descriptor counts the chirps sent
        if (!frames[frame_index].aborted && expect_overruns == 0) errors++;
        if (token_data[31:24] != 8'(starts)) errors++;
        if ((starts != 0 && since_start < 3) ||
            (frames_aborted < expect_abort_tokens.size() &&
             token_index != expect_abort_tokens[frames_aborted])) begin
          abort_errors++;
          $display("cycle %0d: frame %0d aborted after %0d tokens, %0d since its last START",
                   cycle, frame_index, token_index, since_start);
        end
        frames_aborted++;
        frame_index++;
        token_index = 0;
        starts = 0;
      end else begin
        if (token_index >= frames[frame_index].tokens.size() ||
            token_data !== frames[frame_index].tokens[token_index]) begin
          errors++;
          if (errors < 10)
            $display("cycle %0d: frame %0d token %0d is %h, expected %h", cycle, frame_index,
                     token_index, token_data,
                     token_index < frames[frame_index].tokens.size()
                         ? frames[frame_index].tokens[token_index] : 66'bx);
        end
        if (token_data[65:64] == 2'b01) begin
          starts++;
          since_start = 0;
        end
        since_start++;
        token_index++;
        if (token_data[65:64] == 2'b10) begin
          frames_complete++;
          frame_index++;
          token_index = 0;
          starts = 0;
        end
      end
    end
  end

  // Events and timestamp
  int early = 0, incomplete = 0, extra = 0, overruns = 0, aligns = 0;
  longint last_timestamp = -1;
  int timestamp_errors = 0;
  always @(posedge clk) begin
    if (early_trigger) early++;
    if (incomplete_frame) incomplete++;
    if (extra_trigger) extra++;
    if (capture_overrun) overruns++;
    if (align) aligns++;
    if (board_rst_n) begin
      if (last_timestamp >= 0 && longint'(timestamp) != last_timestamp + 1) timestamp_errors++;
      last_timestamp = longint'(timestamp);
    end
  end

  // A core reset alone leaves the settings already in the domain
  initial begin
    wait (cycle == 1);
    if (core_reset_cycle >= 0) begin
      wait (cycle == core_reset_cycle);
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      core_rst_n = 1'b1;
    end
  end

  // Run
  initial begin
    slip = start_slip;
    repeat (3) @(posedge core_clk);
    core_rst_n = 1'b1;
    @(posedge clk);
    #2;
    board_rst_n = 1'b1;
    rst_n = 1'b1;
    if (reset_cycle >= 0) begin
      wait (cycle == reset_cycle);
      #1 rst_n = 1'b0;
      repeat (reset_length) @(posedge clk);
      #2 rst_n = 1'b1;
    end
    foreach (link_reset_cycles[k]) begin
      wait (cycle == link_reset_cycles[k]);
      #3;
      if (link_reset_core) core_domain_rst_n = 1'b0;
      else sdram_rst_n = 1'b0;
      repeat (160) @(posedge clk);
      #3;
      core_domain_rst_n = 1'b1;
      sdram_rst_n = 1'b1;
    end
    wait (cycle == run_cycles);
    #1;
    // a frame dropped by the reset has only its tokens before the reset
    if (early != expected_early || incomplete != expected_incomplete || extra != expected_extra)
      errors++;
    if (overruns != expect_overruns) errors++;
    if (expect_extra >= 0 && extra != expect_extra) errors++;
    if (frame_index != frames.size()) errors++;
    if (timestamp_errors != 0 || grants_in_reset != 0 || fifo_reset_errors != 0) errors++;
    if (trace_errors != 0 || trace_checked == 0) errors++;
    if (abort_errors != 0) errors++;
    if (expect_abort_tokens.size() != 0 && frames_aborted != expect_abort_tokens.size()) errors++;
    if (outcome_errors != 0) errors++;
    if (expect_aborted.size() != 0 && frames_complete + frames_aborted != expect_aborted.size()) begin
      errors++;
      $display("%0d frames ended, expected %0d", frames_complete + frames_aborted, expect_aborted.size());
    end
    if (link_drops != expect_link_drops) errors++;
    if (!aligned) errors++;
    $display("adc_capture %s: %0d tokens, %0d frames complete and %0d aborted of %0d, early %0d (%0d), incomplete %0d (%0d), extra %0d (%0d), overruns %0d, align pulses %0d, timestamp errors %0d, grants %0d (%0d in reset), frames dropped by sdram or core resets %0d (%0d), FIFO reset errors %0d, trace errors %0d of %0d",
             scenario, tokens_received, frames_complete, frames_aborted, frames.size(), early,
             expected_early, incomplete, expected_incomplete, extra, expected_extra, overruns,
             aligns, timestamp_errors, grants, grants_in_reset, link_drops, expect_link_drops,
             fifo_reset_errors, trace_errors, trace_checked);
    if (errors == 0 && frames_complete > 0) $display("PASS adc_capture %s", scenario);
    else $display("FAIL adc_capture %s: %0d errors", scenario, errors);
    $finish;
  end

endmodule
