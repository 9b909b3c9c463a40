// replay_reader with an SDRAM port stand-in, the replay FIFO and a checking DAC-side reader
`timescale 1ns / 1ps

module replay_reader_tb;

  localparam real SDRAM_PERIOD = 7.5;
  localparam real DAC_PERIOD = 16.667;
  localparam int ADDRESS_BITS = 9;

  logic clk = 1'b0, dac_clk = 1'b0;
  always #(SDRAM_PERIOD / 2) clk = !clk;
  always #(DAC_PERIOD / 2) dac_clk = !dac_clk;

  int cycle = -1;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst_n = 1'b0, dac_rst_n = 1'b0;
  string scenario;

  // Device under test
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
  logic [ADDRESS_BITS:0] fifo_write_free;
  logic fifo_in_reset, core_in_reset;
  logic request_valid, request_ready;
  logic [35:0] request_data;

  replay_reader #(.FIFO_ADDRESS_BITS(ADDRESS_BITS)) dut (.*);

  // Replay FIFO and the skip request crossing
  logic fifo_read_enable, fifo_read_valid;
  logic [65:0] fifo_read_data;
  logic [ADDRESS_BITS:0] fifo_read_level;
  logic send_valid = 1'b0, send_ready;
  logic [35:0] send_data = '0;

  cdc_fifo #(.WIDTH(66), .ADDRESS_BITS(ADDRESS_BITS)) replay_fifo (
    .write_clk(clk), .write_rst_n(rst_n), .write_valid(fifo_write_valid),
    .write_data(fifo_write_data), .write_ready(fifo_write_ready), .write_free(fifo_write_free),
    .read_clk(dac_clk), .read_rst_n(dac_rst_n), .read_enable(fifo_read_enable),
    .read_valid(fifo_read_valid), .read_data(fifo_read_data), .read_level(fifo_read_level));

  cdc_handshake #(.WIDTH(36)) skip_crossing (
    .source_clk(dac_clk), .source_rst_n(dac_rst_n), .source_valid(send_valid),
    .source_data(send_data), .source_ready(send_ready),
    .destination_clk(clk), .destination_rst_n(rst_n), .destination_ready(request_ready),
    .destination_valid(request_valid), .destination_data(request_data));

  chip_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) dac_reset_sync (
    .clk(clk), .rst_n(1'b1), .d(!dac_rst_n), .q(fifo_in_reset));

  // The core reset, which clears the ask and grant crossings and frees every buffer
  logic core_rst_n = 1'b1;
  logic core_in_reset_before = 1'b0;

  chip_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b1)) core_reset_sync (
    .clk(clk), .rst_n(rst_n), .d(!core_rst_n), .q(core_in_reset));

  always @(posedge clk) core_in_reset_before <= core_in_reset;

  // Echo buffers: chirp k of buffer b has its offset in word 1 and samples from word 2 on
  function automatic int chirp_offset(int buffer, int chirp);
    return chirp * 2500 + (chirp * 13 + buffer) % 5;
  endfunction

  function automatic logic [63:0] memory_word(logic [20:0] address);
    int buffer = int'(address[20:18]);
    int chirp = int'(address[17:11]);
    int word = int'(address[10:0]);
    if (word == 0) return {9'b0, 7'(chirp), 48'(chirp * 1000 + buffer)};
    if (word == 1) return {20'b0, 12'd0, 32'(chirp_offset(buffer, chirp))};
    return {32'(address * 40503), 32'(address ^ 32'h5a5a0000)};
  endfunction

  // Sequencer stand-in: answers from a script, none meaning "ask again"
  typedef struct {
    bit granted;
    int buffer;
    int number;
    int samples;
    int chirps;
  } answer_t;

  answer_t answers[$];
  answer_t granted[$];
  int held_buffer = -1;
  int asks = 0, asks_in_reset = 0;

  function automatic void answer(bit g, int buffer = 0, int number = 0, int samples = 0,
                                 int chirps = 0);
    answer_t a;
    a.granted = g;
    a.buffer = buffer;
    a.number = number;
    a.samples = samples;
    a.chirps = chirps;
    answers.push_back(a);
  endfunction

  int skip_frame = -1, skip_after_chirp = -1, skip_to_chirp = -1;
  int end_frame = -1, end_after_chirp = -1;
  int dac_reset_cycle = -1, sdram_reset_cycle = -1;
  int core_reset_on_read = -1;       // at the first read command from this cycle on
  int core_reset_on_ask = -1;        // five cycles after the first ask from this cycle on
  int slow_header_from = -1;         // the first header read from this cycle on is slow,
                                     // and the dac domain is reset while it is out
  int pop_percent = 50;
  int run_cycles = 60000;
  bit aborted_grants = 1'b0;         // the Murphi aborted_grants trace, below

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "basic";
    case (scenario)
      "basic": begin
        answer(0);
        answer(1, 2, 10, 40, 6);
        answer(1, 3, 11, 41, 8);
        answer(0);
        answer(1, 4, 12, 2400, 2);             // rows crossed, reads split at 64 words
        answer(1, 2, 13, 1, 3);
      end
      "skip": begin
        answer(1, 2, 20, 1000, 12);
        answer(1, 3, 21, 1000, 12);
        answer(1, 4, 22, 1000, 12);
        answer(1, 2, 23, 1000, 2);
        skip_frame = 1;                        // in the second frame
        skip_after_chirp = 2;                  // once chirp 2 arrives
        skip_to_chirp = 8;                     // chirps up to 8 are dropped
        end_frame = 2;
        end_after_chirp = 3;
        pop_percent = 60;
        run_cycles = 120000;
      end
      "resets": begin
        answer(1, 2, 30, 200, 10);
        answer(1, 3, 31, 200, 10);
        answer(1, 4, 32, 200, 10);
        answer(1, 2, 33, 200, 10);
        answer(1, 3, 34, 200, 10);
        dac_reset_cycle = 3000;
        sdram_reset_cycle = 9000;
        run_cycles = 30000;
      end
      // Grants 61 and 63 end under core resets before their FRAME tokens, which wait for
      // room behind a frame that fills the FIFO. The DAC side ends frame 60 when it takes 62,
      // and its end request for 60 crosses only after the FRAME token of 64.
      "aborted_grants": begin
        answer(1, 2, 60, 1016, 1);
        answer(1, 3, 61, 1016, 1);
        answer(1, 4, 62, 1016, 1);
        answer(1, 2, 63, 1016, 1);
        answer(1, 3, 64, 1016, 1);
        answer(1, 4, 65, 40, 2);
        aborted_grants = 1'b1;
        run_cycles = 40000;
      end
      "core_reset_reading", "core_reset_asking", "dac_reset_header": begin
        answer(1, 2, 40, 200, 10);
        answer(1, 3, 41, 200, 10);
        answer(0);
        answer(1, 4, 42, 200, 10);
        answer(1, 2, 43, 200, 10);
        if (scenario == "core_reset_reading") core_reset_on_read = 1500;
        if (scenario == "core_reset_asking") core_reset_on_ask = 3000;
        if (scenario == "dac_reset_header") slow_header_from = 3000;
        run_cycles = 30000;
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
  end

  int answer_index = 0;
  int grant_delay = 0;

  // A core reset loses the ask or grant in flight
  answer_t offered;

  always @(posedge clk) begin
    if (ask_valid && !rst_n) asks_in_reset++;
    ask_ready <= core_rst_n;
    if (ask_valid && ask_ready) begin
      asks++;
      held_buffer = -1;     // an ask gives the held buffer back
      grant_delay = 20;
    end
    if (grant_valid && grant_ready) begin
      grant_valid <= 1'b0;
      if (offered.granted) begin
        held_buffer = offered.buffer;
        granted.push_back(offered);
      end
    end
    if (grant_delay > 0 && core_rst_n) begin
      grant_delay--;
      if (grant_delay == 0) begin
        offered.granted = 1'b0;
        if (answer_index < answers.size()) offered = answers[answer_index++];
        grant_valid <= 1'b1;
        grant_data <= {offered.granted, 8'(offered.chirps), 12'(offered.samples),
                       16'(offered.number), 3'(offered.buffer)};
      end
    end
    if (!core_rst_n) begin
      if (grant_valid && !grant_ready) answer_index--;
      grant_delay = 0;
      grant_valid <= 1'b0;
    end
  end

  // SDRAM port 1 stand-in: in-order returns after a varying latency
  typedef struct {
    int due;
    logic [20:0] address;
  } pending_word_t;

  pending_word_t returning[$];
  int command_errors = 0, commands = 0;
  int next_due = 0;
  int slow_header_cycle = -1;
  int early_asks = 0;

  always @(posedge clk) begin
    // the sequencer freed the buffer at the core reset, and the reader has seen it by now
    if (core_in_reset_before) held_buffer = -1;
    // an ask gives the buffer back, so no read of it may still be on its way
    if (ask_valid && ask_ready && returning.size() != 0) begin
      early_asks++;
      $display("cycle %0d: ask with %0d words still to come", cycle, returning.size());
    end
    read_data_valid <= 1'b0;
    if (returning.size() != 0 && returning[0].due <= cycle) begin
      read_data_valid <= 1'b1;
      read_data <= memory_word(returning[0].address);
      void'(returning.pop_front());
    end
    if (read_command_valid && read_command_ready && rst_n) begin
      commands++;
      if (read_length == 0 || read_length > 64 ||
          int'(read_address[8:0]) + int'(read_length) > 512 ||
          int'(read_address[10:0]) + int'(read_length) > 2048 ||
          int'(read_address[20:18]) != held_buffer) begin
        command_errors++;
        $display("cycle %0d: bad read of %0d words at %h (buffer held %0d)", cycle, read_length,
                 read_address, held_buffer);
      end
      next_due = (next_due > cycle ? next_due : cycle) + $urandom_range(12, 4);
      if (slow_header_from >= 0 && cycle >= slow_header_from && slow_header_cycle < 0 &&
          read_length == 7'd2 && read_address[10:0] == 11'd0) begin
        slow_header_cycle = cycle;
        next_due += 300;
      end
      for (int k = 0; k < int'(read_length); k++) begin
        pending_word_t w;
        w.due = next_due + k;
        w.address = read_address + 21'(k);
        returning.push_back(w);
      end
      next_due += int'(read_length);
    end
    read_command_ready <= $urandom_range(99) < 70 && returning.size() < 200;
    if (!rst_n) returning.delete();
  end

  // FRAME tokens written, by frame number
  bit frame_written [int];
  bit stale_request_due = 1'b0;
  bit stale_request_armed = 1'b0;
  int stale_requests_sent = 0;

  always @(posedge clk)
    if (fifo_write_valid && fifo_write_ready && fifo_write_data[65:64] == 2'b11) begin
      frame_written[int'(fifo_write_data[15:0])] = 1'b1;
      if (stale_request_armed && fifo_write_data[15:0] == 16'd64) begin
        stale_request_armed = 1'b0;
        stale_request_due = 1'b1;
      end
    end

  // Writes into a full FIFO would lose words
  int overflow_errors = 0;
  always @(posedge clk) if (fifo_write_valid && !fifo_write_ready && !fifo_in_reset && rst_n)
    overflow_errors++;

  // DAC-side checker: every FRAME follows the grants, every HEADER and DATA the memory
  int errors = 0, frames_seen = 0, chirps_complete = 0, tokens = 0, truncated = 0;
  int frame = -1, frame_buffer = 0, frame_samples = 0, frame_chirps = 0;
  int chirp = -1, words_seen = 0, last_chirp_seen = -1;
  int skip_offset = -1;
  bit end_sent = 1'b0;
  int after_reset = 0;
  int chirps_in_frame = 0, chirps_in_skip_frame = -1, chirps_in_end_frame = -1;
  bit sequence_restart = 1'b0;
  bit numbering_reset = 1'b0;        // a dac or sdram reset restarts the reader's numbering
  bit pop_hold = 1'b0;
  int frame_tokens_allowed = 1 << 30;
  logic [1:0] frame_sequence [int];
  logic [1:0] last_sequence;
  logic [65:0] t;
  int k;

  task automatic fail(string message);
    errors++;
    if (errors < 10) $display("dac cycle: %s", message);
  endtask

  function automatic bit dropped(int c);
    return end_sent || (skip_offset >= 0 && 2 * (chirp_offset(frame_buffer, c) - skip_offset) < frame_samples);
  endfunction

  always @(posedge dac_clk) begin
    fifo_read_enable <= 1'b0;
    send_valid <= send_valid && !send_ready;
    if (!dac_rst_n) begin
      chirp = -1;
      send_valid <= 1'b0;
    end else if (stale_request_due && !send_valid) begin
      // the end request for a frame that the DAC side closed some time ago
      stale_request_due = 1'b0;
      stale_requests_sent++;
      send_valid <= 1'b1;
      send_data <= {32'b0, frame_sequence[60], 2'b10};
    end else if (fifo_read_valid && !fifo_read_enable && $urandom_range(99) < pop_percent &&
                 !pop_hold && (fifo_read_data[65:64] != 2'b11 || frame_tokens_allowed > 0)) begin
      t = fifo_read_data;
      fifo_read_enable <= 1'b1;
      tokens++;
      if (t[65:64] == 2'b11) begin
        frame_tokens_allowed--;
        frame_sequence[int'(t[15:0])] = t[17:16];
      end

      // a chirp that ends early must be one that the requests dropped
      if (t[65:64] != 2'b00 && chirp >= 0 && words_seen != (frame_samples + 1) / 2 &&
          after_reset == 0) begin
        if (!dropped(chirp)) fail($sformatf("chirp %0d cut at %0d words", chirp, words_seen));
        truncated++;
      end

      case (t[65:64])
        2'b11: begin
          if (frame >= 0 && last_chirp_seen != frame_chirps - 1 && !end_sent && skip_offset < 0 &&
              after_reset == 0)
            fail("frame ended early");
          if (frame == skip_frame) chirps_in_skip_frame = chirps_in_frame;
          if (frame == end_frame) chirps_in_end_frame = chirps_in_frame;
          chirps_in_frame = 0;
          frames_seen++;
          frame++;
          if (after_reset > 0) begin
            // frames given up under a reset are not replayed
            while (frame < granted.size() && granted[frame].number != int'(t[15:0])) frame++;
            after_reset = 0;
            sequence_restart = numbering_reset;
            numbering_reset = 1'b0;
          end else begin
            // a grant that a core reset ended before its FRAME token never reaches us
            while (frame < granted.size() && granted[frame].number != int'(t[15:0]) &&
                   !frame_written.exists(granted[frame].number)) frame++;
          end
          if (frame >= granted.size() || granted[frame].number != int'(t[15:0]) ||
              granted[frame].samples != int'(t[43:32]) || granted[frame].chirps != int'(t[55:48]))
            fail($sformatf("FRAME %h does not follow the grants", t));
          else begin
            frame_buffer = granted[frame].buffer;
            frame_samples = granted[frame].samples;
            frame_chirps = granted[frame].chirps;
          end
          if (frames_seen > 1 && t[17:16] != last_sequence + 2'd1 && !sequence_restart)
            fail($sformatf("FRAME %0d has sequence number %0d after %0d", int'(t[15:0]), t[17:16],
                           last_sequence));
          sequence_restart = 1'b0;
          last_sequence = t[17:16];
          chirp = -1;
          last_chirp_seen = -1;
          skip_offset = -1;
          end_sent = 1'b0;
        end
        2'b01: begin
          k = int'(t[54:48]);
          if (k <= chirp) fail("chirps out of order");
          for (int j = chirp + 1; j < k; j++)
            if (!dropped(j)) fail($sformatf("chirp %0d skipped without a request", j));
          if (t[31:0] != 32'(chirp_offset(frame_buffer, k)) || int'(t[43:32]) != frame_samples ||
              t[55] != (k == frame_chirps - 1) || t[63:56] != 8'(granted[frame].number))
            fail($sformatf("HEADER %h for chirp %0d", t, k));
          chirp = k;
          last_chirp_seen = k;
          chirps_in_frame++;
          words_seen = 0;
          if (frame == skip_frame && k == skip_after_chirp && skip_offset < 0) begin
            skip_offset = chirp_offset(frame_buffer, skip_to_chirp);
            send_valid <= 1'b1;
            send_data <= {32'(skip_offset), last_sequence, 2'b01};
          end
          if (frame == end_frame && k == end_after_chirp && !end_sent) begin
            end_sent = 1'b1;
            send_valid <= 1'b1;
            send_data <= {32'b0, last_sequence, 2'b10};
          end
        end
        2'b00: begin
          if (chirp < 0) fail("DATA outside a chirp");
          else if (t[63:0] != memory_word({3'(frame_buffer), 7'(chirp), 11'(2 + words_seen)}))
            fail($sformatf("DATA %h at word %0d of chirp %0d", t, words_seen, chirp));
          words_seen++;
          if (words_seen == (frame_samples + 1) / 2) chirps_complete++;
        end
        default: fail("unknown token");
      endcase
    end
  end

  // Run
  int skipped_fetches = 0;
  initial begin
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    dac_rst_n = 1'b1;
    if (dac_reset_cycle >= 0) begin
      wait (cycle == dac_reset_cycle);
      #1 dac_rst_n = 1'b0;
      after_reset = 1;
      numbering_reset = 1'b1;
      repeat (6) @(posedge dac_clk);
      #1 dac_rst_n = 1'b1;
    end
    if (slow_header_from >= 0) begin
      wait (slow_header_cycle >= 0);
      #1 dac_rst_n = 1'b0;
      after_reset = 1;
      numbering_reset = 1'b1;
      repeat (6) @(posedge dac_clk);
      #1 dac_rst_n = 1'b1;
    end
    if (core_reset_on_read >= 0) begin
      wait (cycle >= core_reset_on_read && read_command_valid && read_command_ready);
      #1 core_rst_n = 1'b0;
      after_reset = 1;
      repeat (340) @(posedge clk);
      #1 core_rst_n = 1'b1;
    end
    if (core_reset_on_ask >= 0) begin
      wait (cycle >= core_reset_on_ask && ask_valid && ask_ready);
      repeat (5) @(posedge clk);
      #1 core_rst_n = 1'b0;
      repeat (340) @(posedge clk);
      #1 core_rst_n = 1'b1;
    end
    if (aborted_grants) begin
      // 60 fills the FIFO, 61 is granted and waits for room, and a core reset ends it
      pop_hold = 1'b1;
      wait (granted.size() == 2);
      repeat (40) @(posedge clk);
      #1 core_rst_n = 1'b0;
      after_reset = 1;
      repeat (340) @(posedge clk);
      #1 core_rst_n = 1'b1;

      // the DAC side plays 60 and stops at the FRAME token of 62, which fills the FIFO
      // again, so 63 waits in turn and the next core reset ends it
      frame_tokens_allowed = 1;
      pop_hold = 1'b0;
      wait (granted.size() == 4);
      repeat (40) @(posedge clk);
      #1 core_rst_n = 1'b0;
      after_reset = 1;
      repeat (340) @(posedge clk);
      #1 core_rst_n = 1'b1;

      // the DAC side takes 62 and ends 60, and the request is held up past the FRAME token
      // of 64, the first frame granted after it
      stale_request_armed = 1'b1;
      frame_tokens_allowed = 1 << 30;
    end
    if (sdram_reset_cycle >= 0) begin
      wait (cycle == sdram_reset_cycle);
      #1 rst_n = 1'b0;
      after_reset = 1;
      numbering_reset = 1'b1;
      held_buffer = -1;
      repeat (6) @(posedge clk);
      #1 rst_n = 1'b1;
    end
    wait (cycle == run_cycles);
    if (command_errors != 0 || overflow_errors != 0 || asks_in_reset != 0) errors++;
    if (early_asks != 0) errors++;
    if (frame + 1 != granted.size()) errors++;
    // the replay must have gone on through every scripted answer
    if (answer_index != answers.size()) errors++;
    // the requests must have saved fetches: chirps 4 to 8 of the skip frame, and all
    // chirps after 5 of the end frame
    if (skip_frame >= 0 && (chirps_in_skip_frame < 0 || chirps_in_skip_frame > 12 - 5)) errors++;
    if (end_frame >= 0 && (chirps_in_end_frame < 0 || chirps_in_end_frame > 6)) errors++;
    // both grants ended before their FRAME tokens, the stale request was sent after the FRAME
    // token of 64, and 60, 62, 64 and 65 arrived whole
    if (aborted_grants) begin
      if (frame_written.exists(61) || frame_written.exists(63) || !frame_written.exists(64) ||
          stale_requests_sent != 1) begin
        $display("window missed: FRAME tokens of 61 %0d, 63 %0d, 64 %0d, stale requests %0d",
                 frame_written.exists(61), frame_written.exists(63), frame_written.exists(64),
                 stale_requests_sent);
        errors++;
      end
      if (chirps_complete != 5) begin
        $display("%0d chirps arrived whole, expected 5", chirps_complete);
        errors++;
      end
    end
    $display("replay_reader %s: %0d commands, %0d tokens, %0d frames of %0d granted (last %0d), %0d full chirps, %0d cut, chirps after skip and end requests %0d and %0d, %0d asks, %0d of %0d answers given, errors: %0d command, %0d overflow, %0d asks in reset, %0d asks before the reads were back",
             scenario, commands, tokens, frames_seen, granted.size(), frame, chirps_complete,
             truncated, chirps_in_skip_frame, chirps_in_end_frame, asks, answer_index,
             answers.size(), command_errors, overflow_errors, asks_in_reset, early_asks);
    if (errors == 0 && frames_seen > 0) $display("PASS replay_reader %s", scenario);
    else $display("FAIL replay_reader %s: %0d errors", scenario, errors);
    $finish;
  end

endmodule
