// dac_output against a per-cycle reference of the replay rules, seen at the DAC pins. With
// CHAIN defined the replay stream comes from replay_reader, the replay FIFO and the skip
// crossing over an SDRAM port stand-in, instead of a scripted FIFO.
`timescale 1ns / 1ps

module dac_output_tb;

  localparam real PERIOD = 16.0;
  localparam int FIXED_PIPELINE = 12;
  localparam int SYNC_CYCLES = 2;

  // Clocks
  logic clk = 1'b0, clk_90 = 1'b0, core_clk = 1'b0;
  always #(PERIOD / 2) clk = !clk;
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) clk_90 = !clk_90;
  end
  always #10 core_clk = !core_clk;

  int cycle = -1;
  always @(posedge clk) cycle <= cycle + 1;

  // Device under test
  logic rst_n = 1'b0, core_rst_n = 1'b0;
  logic chirp_trigger = 1'b0;
  logic replay_enable = 1'b1;
  logic [23:0] frame_gap = 24'd200;
  logic [15:0] replay_latency = 16'd30;
  logic fifo_read_valid, fifo_read_enable;
  logic [65:0] fifo_read_data;
  logic request_valid, request_ready;
  logic [35:0] request_data;
  logic dac_clk;
  logic [13:0] dac_data;
  logic [15:0] replay_frame;
  logic frame_replayed, skipped_chirp, stream_underrun;
  logic sdram_rst_n = 1'b1;
  logic fifo_in_reset;
  logic [27:0] trace_sample;
  logic trace_trigger, trace_echo, trace_frame_start;

  dac_output dut (.*);

  chip_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) sdram_reset_sync (
    .clk(clk), .rst_n(rst_n), .d(!sdram_rst_n), .q(fifo_in_reset));

  // Scenario
  typedef struct {
    int number;
    int samples;
    int available;      // cycle in which it enters the replay FIFO
    int offsets[$];
    int cut_chirp;      // the reader stops the frame after this chirp's first cut_words words
    int cut_words;
  } echo_t;

  echo_t echoes[$];
  int trigger_cycles[$];       // cycles in which the trigger pin rises
  int latency_changes[int];    // cycle -> new REPLAY_LATENCY
  int enable_changes[int];     // cycle -> new replay enable
  int reset_cycle = -1, reset_length = 0;
  int core_reset_cycle = -1;
  int sdram_reset_cycle = -1, sdram_reset_length = 0;
  int run_cycles;
  int bubble_percent = 0;
  int request_ready_percent = 100;
  int stall_from = -1, stall_length = 0, expected_underruns = 0;
  int skips_due = -1;          // cycle by which every expected skip must have been counted
  string scenario;

  function automatic logic [13:0] sample_value(int number, int chirp, int index, bit q);
    int unsigned h;
    h = number * 7919 + chirp * 104729 + index * 31 + (q ? 17 : 3);
    h = h ^ (h >> 7);
    h = h * 2654435761;
    return h[20:7];
  endfunction

  function automatic void add_echo(int number, int samples, int chirps, int interval,
                                   int available = 20);
    echo_t e;
    e.number = number;
    e.samples = samples;
    e.available = available;
    e.cut_chirp = -1;
    e.cut_words = 0;
    for (int k = 0; k < chirps; k++) e.offsets.push_back(k * interval);
    echoes.push_back(e);
  endfunction

  // As after a core reset: the stream holds the echo up to the cut and goes on with the
  // next FRAME token
  function automatic void cut_echo(int index, int chirp, int words);
    echoes[index].cut_chirp = chirp;
    echoes[index].cut_words = words;
  endfunction

  function automatic int chirps_in_stream(echo_t e);
    return e.cut_chirp >= 0 ? e.cut_chirp + 1 : e.offsets.size();
  endfunction

  function automatic int samples_in_stream(echo_t e, int chirp);
    return chirp == e.cut_chirp && 2 * e.cut_words < e.samples ? 2 * e.cut_words : e.samples;
  endfunction

  function automatic void add_frame_triggers(int start, int chirps, int interval, int missing = -1,
                                             int extra_after = -1, int early_chirp = -1,
                                             int early_by = 0);
    for (int k = 0; k < chirps; k++) begin
      if (k == missing) continue;
      trigger_cycles.push_back(start + k * interval - (k == early_chirp ? early_by : 0));
      if (k == extra_after) trigger_cycles.push_back(start + k * interval + interval / 2);
    end
  endfunction

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    run_cycles = 4000;
    case (scenario)
      "basic": begin
        add_echo(5, 20, 4, 50);
        add_echo(6, 21, 4, 50);
        add_echo(7, 20, 4, 50);
        add_frame_triggers(300, 4, 50);
        add_frame_triggers(800, 4, 50);
        add_frame_triggers(1300, 4, 50);
        bubble_percent = 20;
      end
      "back_to_back": begin
        // 2,400-sample chirps every 2,500 cycles with REPLAY_LATENCY 150
        frame_gap = 24'd6000;
        replay_latency = 16'd150;
        add_echo(1, 2400, 16, 2500);
        add_echo(2, 2400, 16, 2500);
        add_frame_triggers(7000, 16, 2500);
        add_frame_triggers(7000 + 16 * 2500 + 7000, 16, 2500);
        run_cycles = 7000 + 2 * 16 * 2500 + 7000 + 3000;
        bubble_percent = 10;
      end
      "chirps_128_to_64": begin
        // CHIRPS_PER_FRAME drops from 128 to 64 under a 128-chirp echo, and later the
        // trigger of chirp 127 is missed: both frames end at the gap and the next plays
        frame_gap = 24'd6000;
        replay_latency = 16'd150;
        add_echo(1, 2400, 128, 2500);
        add_echo(2, 2400, 64, 2500);
        add_echo(3, 2400, 128, 2500);
        add_echo(4, 2400, 64, 2500);
        add_frame_triggers(7000, 64, 2500);
        add_frame_triggers(7000 + 1 * 170000, 64, 2500);
        add_frame_triggers(7000 + 2 * 170000, 127, 2500);
        add_frame_triggers(7000 + 2 * 170000 + 330000, 64, 2500);
        run_cycles = 7000 + 2 * 170000 + 330000 + 170000;
      end
      "zero_gap": begin
        // chirps exactly as long as their interval, the longest latency the queue needs
        replay_latency = 16'd700;
        add_echo(3, 64, 12, 64);
        add_echo(4, 63, 12, 64);
        add_frame_triggers(300, 12, 64);
        add_frame_triggers(1700, 12, 64);
        run_cycles = 3300;
      end
      "missing": begin
        add_echo(1, 30, 8, 60);
        add_echo(2, 30, 8, 60);
        add_echo(3, 30, 8, 60);
        add_frame_triggers(300, 8, 60, 3);                   // one trigger missed
        add_frame_triggers(1100, 8, 60, 1);
        trigger_cycles.delete(trigger_cycles.size() - 3);    // and a second in that frame
        add_frame_triggers(1900, 8, 60, 0);                  // the first one missed
        run_cycles = 2800;
      end
      "extra": begin
        add_echo(1, 30, 6, 80);
        add_echo(2, 30, 6, 80);
        add_frame_triggers(300, 6, 80, -1, 2);               // one between chirps 2 and 3
        add_frame_triggers(1200, 7, 80);                     // one beyond the echo's chirps
        run_cycles = 2400;
      end
      "early": begin
        add_echo(1, 40, 6, 50);
        add_echo(2, 40, 6, 50);
        add_frame_triggers(300, 6, 50, -1, -1, 3, 15);       // chirp 3 overlaps chirp 2
        add_frame_triggers(1000, 6, 50, -1, -1, 4, 4);       // within half a chirp, still plays
        run_cycles = 1800;
      end
      "short_frame": begin
        // the radar drops from 8 to 4 chirps while an 8-chirp echo replays
        add_echo(1, 30, 8, 60);
        add_echo(2, 30, 4, 60);
        add_echo(3, 30, 4, 60);
        add_frame_triggers(300, 4, 60);
        add_frame_triggers(900, 4, 60);
        add_frame_triggers(1500, 4, 60);
        run_cycles = 2200;
      end
      "no_echo": begin
        // triggers before any echo, then an echo arriving during a frame
        add_frame_triggers(300, 4, 50);
        add_frame_triggers(800, 4, 50);
        add_frame_triggers(1300, 4, 50);
        add_echo(9, 20, 4, 50, 700);
        add_echo(10, 20, 4, 50, 700);
        run_cycles = 1900;
      end
      "settings": begin
        add_echo(1, 20, 4, 50);
        add_echo(2, 20, 4, 50);
        add_echo(3, 20, 4, 50);
        add_echo(4, 20, 4, 50);
        add_frame_triggers(300, 4, 50);
        add_frame_triggers(800, 4, 50);
        add_frame_triggers(1300, 4, 50);
        add_frame_triggers(1800, 4, 50);
        latency_changes[420] = 45;                            // takes effect at 800
        enable_changes[1000] = 0;                             // frame at 1300 is silent
        enable_changes[1500] = 1;
        core_reset_cycle = 700;                 // the settings crossing restarts
        run_cycles = 2400;
      end
      "reset": begin
        add_echo(1, 30, 4, 60);
        add_echo(2, 30, 4, 60);
        add_echo(3, 30, 4, 60, 1030);
        add_frame_triggers(300, 4, 60);
        add_frame_triggers(900, 4, 60);                      // reset during chirp 1
        add_frame_triggers(1400, 4, 60);
        add_frame_triggers(1800, 4, 60);
        reset_cycle = 1010;
        reset_length = 10;                                   // chirp 2's pin rises as it ends
        run_cycles = 2500;
      end
      "sdram_reset": begin
        // the replay FIFO is reset from the SDRAM side while chirp 1 of the second frame
        // is still being fetched, and the echo after the reset must play exactly
        add_echo(1, 60, 4, 100);
        add_echo(2, 60, 4, 100);
        add_echo(3, 60, 4, 100, 1500);
        add_echo(4, 60, 4, 100, 1500);
        add_frame_triggers(300, 4, 100);
        add_frame_triggers(1000, 4, 100);
        add_frame_triggers(1700, 4, 100);
        add_frame_triggers(2300, 4, 100);
        sdram_reset_cycle = 1160;
        sdram_reset_length = 40;
        run_cycles = 2900;
      end
      "starved": begin
        // the replay FIFO stalls for 100 cycles from about sample 80 of chirp 1, so the chirp
        // runs dry: it goes out as zero from its first missing sample to its end, counts one
        // underrun, and chirp 2 plays whole after the late samples are dropped
        frame_gap = 24'd1000;
        add_echo(1, 200, 4, 400);
        add_frame_triggers(1200, 4, 400);
        stall_from = 1720;
        stall_length = 100;
        expected_underruns = 1;
        run_cycles = 3200;
      end
      "starved_edge": begin
        // as starved, but the stall lasts 15 cycles, so the first word after it arrives in the
        // very cycle in which chirp 1 runs dry, and it must not be played either
        frame_gap = 24'd1000;
        add_echo(1, 200, 4, 400);
        add_frame_triggers(1200, 4, 400);
        stall_from = 1720;
        stall_length = 15;
        expected_underruns = 1;
        run_cycles = 3200;
      end
      "cut": begin
        // the only chirp of a frame is cut after 120 of its 300 samples, and the next echo's
        // FRAME token follows at once: the chirp goes out as zero from sample 120 and counts
        // one underrun, and the next frame plays its echo exactly
        frame_gap = 24'd1000;
        add_echo(1, 300, 1, 400);
        add_echo(2, 40, 4, 100);
        cut_echo(0, 0, 60);
        add_frame_triggers(1200, 1, 400);
        add_frame_triggers(2600, 4, 100);
        expected_underruns = 1;
        run_cycles = 3400;
      end
      "cut_overlap": begin
        // chirp 1 of 3 is cut after 40 of its 100 samples, and with REPLAY_LATENCY 400 the
        // next frame's first chirp is matched and its samples queued before chirp 1 has
        // gone out: chirp 1 must still run dry at sample 40 and leave them to their chirp
        frame_gap = 24'd150;
        replay_latency = 16'd400;
        add_echo(1, 100, 3, 120);
        add_echo(2, 100, 3, 120);
        add_echo(3, 100, 3, 120);
        cut_echo(0, 1, 20);
        add_frame_triggers(300, 3, 120);
        add_frame_triggers(700, 3, 120);
        add_frame_triggers(1500, 3, 120);
        expected_underruns = 1;
        run_cycles = 2600;
      end
      "cut_empty": begin
        // chirp 0 of 2 is cut after 600 of its 2,400 samples and nothing follows it in the
        // stream for a long time: chirp 1's trigger must get zero and count as skipped by its
        // due cycle, and the next frame, which has no echo, must not fill the trigger queue
        frame_gap = 24'd6000;
        replay_latency = 16'd100;
        add_echo(1, 2400, 2, 2410);
        add_echo(2, 40, 4, 100, 20000);
        cut_echo(0, 0, 300);
        add_frame_triggers(7000, 2, 2410);
        add_frame_triggers(16410, 40, 50);
        add_frame_triggers(27000, 4, 100);
        skips_due = 7000 + 2410 + SYNC_CYCLES + 100 + 10;
        expected_underruns = 1;
        run_cycles = 28000;
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
  end

  // Expected pins, from the rules
  logic [13:0] expected_i [int];
  logic [13:0] expected_q [int];
  int expected_skips = 0;
  int expected_frames[$];
  int expected_skip_requests = 0;
  int expected_end_requests = 0;

  bit zero_allowed[int];
  bit pin_high[int];
  bit seen[int];

  function automatic bit is_trigger_seen(int c);
    return seen.exists(c);
  endfunction

  function automatic void reference();
    int gap = 0;
    bit active = 1'b0;
    int next_echo = 0;
    int current = -1;
    int head = 0;
    int first = 0;
    int latency = 0;
    bit mute = 1'b0;
    int busy_end = -1;
    int current_latency = int'(replay_latency);
    bit current_enable = replay_enable;
    int start = 0;

    foreach (trigger_cycles[k]) begin
      seen[trigger_cycles[k] + SYNC_CYCLES] = 1'b1;
      for (int h = 0; h < 3; h++) pin_high[trigger_cycles[k] + h] = 1'b1;
    end

    for (int c = 0; c < run_cycles; c++) begin
      if (latency_changes.exists(c - 20)) current_latency = latency_changes[c - 20];
      if (enable_changes.exists(c - 20)) current_enable = enable_changes[c - 20][0];

      if (reset_cycle >= 0 && c >= reset_cycle && c < reset_cycle + reset_length) begin
        // outputs drop at once, the domain restarts with no frame and an empty stream
        for (int k = reset_cycle; k < run_cycles; k++) begin
          expected_i.delete(k);
          expected_q.delete(k);
        end
        gap = 0;
        active = 1'b0;
        current = -1;
        while (next_echo < echoes.size() && echoes[next_echo].available <= reset_cycle) next_echo++;
        busy_end = -1;
        continue;
      end

      if (c == sdram_reset_cycle) begin
        // the frame under way loses its echo, and what was scheduled may go out as zero
        for (int k = c; k <= busy_end; k++) zero_allowed[k] = 1'b1;
        current = -1;
        busy_end = -1;
        while (next_echo < echoes.size() && echoes[next_echo].available <= sdram_reset_cycle)
          next_echo++;
      end

      if (!is_trigger_seen(c)) begin
        gap++;
        if (active && gap >= int'(frame_gap)) begin
          if (current >= 0 && head < echoes[current].offsets.size()) expected_end_requests++;
          active = 1'b0;
          current = -1;
        end
        continue;
      end

      if (gap >= int'(frame_gap)) begin
        active = 1'b1;
        first = c;
        latency = current_latency;
        mute = !current_enable;
        head = 0;
        current = next_echo < echoes.size() && echoes[next_echo].available < c ? next_echo : -1;
        if (current >= 0) begin
          next_echo++;
          if (!mute) expected_frames.push_back(echoes[current].number);
        end
      end
      gap = 0;
      if (!active || current < 0) continue;

      begin
        int offset = c - first;
        int due = c + latency + FIXED_PIPELINE;
        int samples = echoes[current].samples;
        if (head >= chirps_in_stream(echoes[current])) begin
          if (!mute) expected_skips++;
        end else begin
          int distance = offset - echoes[current].offsets[head];
          if (2 * distance < samples && -2 * distance < samples && due > busy_end) begin
            for (int n = 0; n < samples_in_stream(echoes[current], head); n++) begin
              expected_i[due + n] = mute ? 14'd0 : sample_value(echoes[current].number, head, n, 0);
              expected_q[due + n] = mute ? 14'd0 : sample_value(echoes[current].number, head, n, 1);
            end
            busy_end = due + samples - 1;
            head++;
          end else if (-2 * distance >= samples) begin
            if (!mute) expected_skips++;
          end else begin
            if (!mute) expected_skips++;
            expected_skip_requests++;
            while (head < echoes[current].offsets.size() &&
                   2 * (echoes[current].offsets[head] - offset) < samples) head++;
          end
        end
      end
    end
  endfunction

`ifndef CHAIN
  // Replay FIFO: first word fall through, emptied as one unit by a dac reset
  logic [65:0] tokens[$];
  bit bubble;

  function automatic void push_echo(int index);
    echo_t e = echoes[index];
    tokens.push_back({2'b11, 8'b0, 8'(e.offsets.size()), 4'b0, 12'(e.samples), 14'b0,
                      2'(index), 16'(e.number)});
    for (int k = 0; k < chirps_in_stream(e); k++) begin
      tokens.push_back({2'b01, 8'(e.number), k == e.offsets.size() - 1, 7'(k), 4'b0,
                        12'(e.samples), 32'(e.offsets[k])});
      for (int n = 0; n < samples_in_stream(e, k); n += 2) begin
        logic [31:0] low, high;
        low = {{2{sample_value(e.number, k, n, 1)[13]}}, sample_value(e.number, k, n, 1),
               {2{sample_value(e.number, k, n, 0)[13]}}, sample_value(e.number, k, n, 0)};
        high = n + 1 < e.samples
            ? {{2{sample_value(e.number, k, n + 1, 1)[13]}}, sample_value(e.number, k, n + 1, 1),
               {2{sample_value(e.number, k, n + 1, 0)[13]}}, sample_value(e.number, k, n + 1, 0)}
            : 32'b0;
        tokens.push_back({2'b00, high, low});
      end
    end
  endfunction

  always @(posedge clk) begin
    foreach (echoes[k]) if (echoes[k].available == cycle) push_echo(k);
  end

  always @(posedge clk or negedge rst_n or negedge sdram_rst_n) begin
    if (!rst_n || !sdram_rst_n) begin
      tokens.delete();
      fifo_read_valid <= 1'b0;
      fifo_read_data <= '0;
    end else begin
      if (fifo_read_enable) begin
        if (!fifo_read_valid) $error("pop of an empty replay FIFO in cycle %0d", cycle);
        else void'(tokens.pop_front());
      end
      bubble = $urandom_range(99) < bubble_percent ||
               (cycle >= stall_from && cycle < stall_from + stall_length);
      fifo_read_valid <= tokens.size() != 0 && !bubble;
      fifo_read_data <= tokens.size() != 0 ? tokens[0] : '0;
    end
  end

  // Skip and end requests
  int skip_requests = 0, end_requests = 0;
  always @(posedge clk) begin
    request_ready <= $urandom_range(99) < request_ready_percent;
    if (request_valid && request_ready) begin
      if (request_data[1:0] == 2'b01) skip_requests++;
      else if (request_data[1:0] == 2'b10) end_requests++;
      else $error("malformed request %h", request_data);
    end
  end

`else
  // Replay chain: reader, FIFO and skip crossing, with the echoes in an SDRAM stand-in
  localparam real SDRAM_PERIOD = 7.5;
  logic sdram_clk = 1'b0;
  always #(SDRAM_PERIOD / 2) sdram_clk = !sdram_clk;

  logic ask_valid, ask_ready = 1'b0;
  logic grant_valid = 1'b0, grant_ready;
  logic [39:0] grant_data = '0;
  logic read_command_valid, read_command_ready = 1'b0;
  logic [20:0] read_address;
  logic [6:0] read_length;
  logic read_data_valid = 1'b0;
  logic [63:0] read_data = '0;
  logic fifo_write_valid, fifo_write_ready;
  logic [65:0] fifo_write_data;
  logic [9:0] fifo_write_free, fifo_read_level;
  logic dac_in_reset;
  logic skip_valid, skip_ready;
  logic [35:0] skip_data;

  replay_reader #(.FIFO_ADDRESS_BITS(9)) reader (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .ask_valid, .ask_ready, .grant_valid, .grant_ready,
    .grant_data, .read_command_valid, .read_command_ready, .read_address, .read_length,
    .read_data_valid, .read_data, .fifo_write_valid, .fifo_write_ready, .fifo_write_data,
    .fifo_write_free, .fifo_in_reset(dac_in_reset), .core_in_reset(1'b0), .request_valid(skip_valid),
    .request_ready(skip_ready),
    .request_data(skip_data));

  cdc_fifo #(.WIDTH(66), .ADDRESS_BITS(9)) replay_fifo (
    .write_clk(sdram_clk), .write_rst_n(sdram_rst_n), .write_valid(fifo_write_valid),
    .write_data(fifo_write_data), .write_ready(fifo_write_ready), .write_free(fifo_write_free),
    .read_clk(clk), .read_rst_n(rst_n), .read_enable(fifo_read_enable),
    .read_valid(fifo_read_valid), .read_data(fifo_read_data), .read_level(fifo_read_level));

  cdc_handshake #(.WIDTH(36)) skip_crossing (
    .source_clk(clk), .source_rst_n(rst_n), .source_valid(request_valid),
    .source_data(request_data), .source_ready(request_ready),
    .destination_clk(sdram_clk), .destination_rst_n(sdram_rst_n), .destination_ready(skip_ready),
    .destination_valid(skip_valid), .destination_data(skip_data));

  chip_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) dac_reset_sync (
    .clk(sdram_clk), .rst_n(sdram_rst_n), .d(!rst_n), .q(dac_in_reset));

  // Sequencer stand-in: each echo is granted once, when it is available
  int granted_echoes = 0;
  int grant_wait = 0;
  bit ask_pending = 1'b0;
  int echo_of_buffer[int];

  always @(posedge sdram_clk) begin
    if (!sdram_rst_n) begin
      ask_pending = 1'b0;
      grant_wait = 0;
      grant_valid <= 1'b0;
    end
    ask_ready <= 1'b1;
    if (grant_valid && grant_ready) grant_valid <= 1'b0;
    if (ask_valid && ask_ready) begin
      grant_wait = 30;
      ask_pending = 1'b1;
    end
    if (grant_wait > 0) grant_wait--;
    if (grant_wait == 0 && ask_pending) begin
      ask_pending = 1'b0;
      grant_valid <= 1'b1;
      while (granted_echoes < echoes.size() && reset_cycle >= 0 && cycle >= reset_cycle &&
             echoes[granted_echoes].available <= reset_cycle) granted_echoes++;
      while (granted_echoes < echoes.size() && sdram_reset_cycle >= 0 && cycle >= sdram_reset_cycle &&
             echoes[granted_echoes].available <= sdram_reset_cycle) granted_echoes++;
      if (granted_echoes < echoes.size() && echoes[granted_echoes].available <= cycle) begin
        echo_of_buffer[2 + granted_echoes % 3] = granted_echoes;
        grant_data <= {1'b1, 8'(echoes[granted_echoes].offsets.size()),
                       12'(echoes[granted_echoes].samples), 16'(echoes[granted_echoes].number),
                       3'(2 + granted_echoes % 3)};
        granted_echoes++;
      end else begin
        grant_data <= '0;
      end
    end
  end

  // SDRAM port 1 stand-in, in-order returns after a varying latency
  logic [20:0] returning[$];
  int returning_due[$];
  int next_due = 0, sdram_cycle = 0;

  function automatic logic [63:0] echo_word(logic [20:0] address);
    echo_t e = echoes[echo_of_buffer[int'(address[20:18])]];
    int chirp = int'(address[17:11]);
    int n = 2 * (int'(address[10:0]) - 2);
    logic [31:0] low, high;
    if (address[10:0] == 0) return 64'(chirp);
    if (address[10:0] == 1) return {20'b0, 12'(e.samples), 32'(e.offsets[chirp])};
    low = {{2{sample_value(e.number, chirp, n, 1)[13]}}, sample_value(e.number, chirp, n, 1),
           {2{sample_value(e.number, chirp, n, 0)[13]}}, sample_value(e.number, chirp, n, 0)};
    high = n + 1 < e.samples
        ? {{2{sample_value(e.number, chirp, n + 1, 1)[13]}}, sample_value(e.number, chirp, n + 1, 1),
           {2{sample_value(e.number, chirp, n + 1, 0)[13]}}, sample_value(e.number, chirp, n + 1, 0)}
        : 32'b0;
    return {high, low};
  endfunction

  always @(posedge sdram_clk) begin
    sdram_cycle++;
    read_data_valid <= 1'b0;
    if (!sdram_rst_n) begin
      returning.delete();
      returning_due.delete();
    end
    if (returning.size() != 0 && returning_due[0] <= sdram_cycle) begin
      read_data_valid <= 1'b1;
      read_data <= echo_word(returning.pop_front());
      void'(returning_due.pop_front());
    end
    if (read_command_valid && read_command_ready) begin
      next_due = (next_due > sdram_cycle ? next_due : sdram_cycle) + $urandom_range(12, 4);
      for (int k = 0; k < int'(read_length); k++) begin
        returning.push_back(read_address + 21'(k));
        returning_due.push_back(next_due + k);
      end
      next_due += int'(read_length);
    end
    read_command_ready <= sdram_rst_n && $urandom_range(99) < 80 && returning.size() < 200;
  end

  int skip_requests = 0, end_requests = 0;
  always @(posedge clk) begin
    if (request_valid && request_ready) begin
      if (request_data[1:0] == 2'b01) skip_requests++;
      else if (request_data[1:0] == 2'b10) end_requests++;
      else $error("malformed request %h", request_data);
    end
  end

`endif

  // Trigger pin, rising a third of a cycle after the edge and held for three cycles
  always @(posedge clk) begin
    #(PERIOD / 3);
    chirp_trigger = 1'b0;
    if (pin_high.exists(cycle)) chirp_trigger = 1'b1;
  end

  // Settings written by the core side
  always @(posedge clk) begin
    if (latency_changes.exists(cycle)) replay_latency <= 16'(latency_changes[cycle]);
    if (enable_changes.exists(cycle)) replay_enable <= enable_changes[cycle][0];
  end

  // Seen cycle of every trigger
  int seen_errors = 0;
  always @(posedge clk) begin
    if (rst_n && cycle > 0 && dut.trigger != is_trigger_seen(cycle)) begin
      if (!(reset_cycle >= 0 && cycle >= reset_cycle && cycle <= reset_cycle + reset_length + 3))
        seen_errors++;
    end
  end

  // DAC receiver: I at the rising and Q at the falling edge of the forwarded clock
  int errors = 0, compared = 0, nonzero = 0, starved_played = 0;
  bit starved_zero = 1'b0;
  logic [13:0] got_i;
  always @(posedge dac_clk) got_i = dac_data;
  always @(negedge dac_clk) begin
    logic [13:0] want_i, want_q;
    want_i = expected_i.exists(cycle) ? expected_i[cycle] : 14'd0;
    want_q = expected_q.exists(cycle) ? expected_q[cycle] : 14'd0;
    if (cycle >= 0 && cycle < run_cycles) begin
      compared++;
      if (want_i != 0 || want_q != 0) nonzero++;
      // After the stall has run a chirp dry, the rest of that chirp must be zero
      if (stall_from >= 0 && cycle >= stall_from && expected_i.exists(cycle) &&
          expected_i.exists(cycle - 1) && starved_zero && (got_i !== 14'd0 || dac_data !== 14'd0))
        starved_played++;
      if (stall_from >= 0 && cycle >= stall_from && got_i === 14'd0 && dac_data === 14'd0 &&
          (want_i !== 14'd0 || want_q !== 14'd0))
        starved_zero = 1'b1;
      if (!expected_i.exists(cycle)) starved_zero = 1'b0;
      if ((got_i !== want_i || dac_data !== want_q) &&
          !(zero_allowed.exists(cycle) && got_i === 14'd0 && dac_data === 14'd0)) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: got %h/%h, expected %h/%h", cycle, got_i, dac_data, want_i, want_q);
      end
    end
  end

  // Trace words: the pins and the seen trigger of the cycle before, marked as an echo for the
  // samples of a chirp and never for zero fill
  int trace_errors = 0;
  logic [27:0] pins [int];
  always @(negedge dac_clk) begin
    bit near_reset;
    near_reset = reset_cycle >= 0 && cycle >= reset_cycle && cycle <= reset_cycle + reset_length + 3;
    pins[cycle] = {dac_data, got_i};
    if (rst_n && !near_reset && cycle > 1 && cycle < run_cycles && pins.exists(cycle - 1)) begin
      if (trace_sample !== pins[cycle - 1] || trace_trigger !== is_trigger_seen(cycle - 1) ||
          (trace_frame_start && !trace_trigger) ||
          (trace_echo && !expected_i.exists(cycle - 1)) ||
          (!trace_echo && pins[cycle - 1] != '0) ||
          (!trace_echo && !zero_allowed.exists(cycle - 1) && expected_i.exists(cycle - 1) &&
           {expected_q[cycle - 1], expected_i[cycle - 1]} != '0)) begin
        trace_errors++;
        if (trace_errors <= 5)
          $display("cycle %0d: trace word %h trigger %0d echo %0d frame %0d, pins before %h",
                   cycle, trace_sample, trace_trigger, trace_echo, trace_frame_start,
                   pins[cycle - 1]);
      end
    end
  end

  // The DAC side takes an empty output queue for a missing sample of the chirp it pushes, which
  // holds only while the queue's head belongs to that chirp whenever it is being emitted
  int tag_errors = 0;
  always @(posedge clk) begin
    if (rst_n && !fifo_in_reset && dut.state == 2'd1 && dut.emit_sample && dut.push_tag == dut.current_tag &&
        dut.sample_count != 0 && dut.sample_tags[dut.sample_read] != dut.current_tag) begin
      tag_errors++;
      if (tag_errors <= 5) $display("cycle %0d: another chirp's sample ahead of the chirp being pushed", cycle);
    end
  end

  // Events
  int skips = 0, underruns = 0, late_skips = 0;
  int frames[$];
  always @(posedge clk) begin
    if (skipped_chirp) skips++;
    if (skips_due >= 0 && cycle == skips_due && skips != expected_skips) begin
      late_skips++;
      $display("cycle %0d: %0d skips counted by the due cycle, expected %0d", cycle, skips,
               expected_skips);
    end
    // a sample lost with the replay FIFO may be missed before the loss is seen
    if (stream_underrun && !(sdram_reset_cycle >= 0 && cycle >= sdram_reset_cycle &&
                             cycle < sdram_reset_cycle + 4)) underruns++;
    if (frame_replayed) frames.push_back(int'(replay_frame));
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
    #1;
    reference();
    if (stall_from >= 0) for (int c = stall_from; expected_i.exists(c); c++) zero_allowed[c] = 1'b1;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1'b1;
    @(posedge clk);
    #2 rst_n = 1'b1;
    if (reset_cycle >= 0) begin
      wait (cycle == reset_cycle);
      #1 rst_n = 1'b0;
      repeat (reset_length) @(posedge clk);
      #2 rst_n = 1'b1;
    end
    if (sdram_reset_cycle >= 0) begin
      wait (cycle == sdram_reset_cycle);
      #1 sdram_rst_n = 1'b0;
      repeat (sdram_reset_length) @(posedge clk);
`ifdef CHAIN
      @(posedge sdram_clk);
`endif
      #1 sdram_rst_n = 1'b1;
    end
    wait (cycle == run_cycles);
    #1;
    if (frames.size() != expected_frames.size()) errors++;
    else foreach (frames[k]) if (frames[k] != expected_frames[k]) errors++;
    if (skips != expected_skips || late_skips != 0) errors++;
    if (underruns != expected_underruns) errors++;
    if (starved_played != 0) errors++;
    if (seen_errors != 0) errors++;
    if (trace_errors != 0) errors++;
    if (tag_errors != 0) errors++;
`ifndef CHAIN
    if (skip_requests != expected_skip_requests || end_requests != expected_end_requests) errors++;
`endif
    $display("dac_output %s: %0d cycles, %0d non-zero samples, frames %p (expected %p), skips %0d (%0d), requests %0d+%0d (%0d+%0d), underruns %0d, trigger timing errors %0d, trace errors %0d",
             scenario, compared, nonzero, frames, expected_frames, skips, expected_skips,
             skip_requests, end_requests, expected_skip_requests, expected_end_requests,
             underruns, seen_errors, trace_errors);
    if (starved_played != 0) $display("%0d samples played after the chirp ran dry", starved_played);
`ifdef CHAIN
    scenario = {scenario, " through the replay chain"};
`endif
    if (errors == 0 && nonzero > 0) $display("PASS dac_output %s", scenario);
    else $display("FAIL dac_output %s: %0d errors", scenario, errors);
    $finish;
  end

endmodule
