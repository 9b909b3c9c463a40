// Frame sequencer against a scripted capture, bridge and replay reader
`timescale 1ns / 1ps

module sequencer_tb;

  logic clk = 1'b0;
  always #10 clk = !clk;

  // DUT
  logic        rst_n = 1'b0;
  logic        board_rst_n = 1'b0;
  logic        sdram_in_reset = 1'b0;
  logic        adc_in_reset = 1'b0;
  logic        capture_enable = 1'b1;
  logic        processing_enable = 1'b1;
  logic        replay_enable = 1'b1;
  logic        grant_rst_n;
  logic        grant_valid;
  logic        grant_ready;
  logic [2:0]  grant_buffer;
  logic        capture_report_valid = 1'b0;
  logic        capture_report_ready;
  logic [63:0] capture_report_data = '0;
  logic        process_start;
  logic        process_abort;
  logic [2:0]  process_input;
  logic [2:0]  process_echo;
  logic [63:0] process_descriptor;
  logic        bridge_idle;
  logic        echo_report_valid = 1'b0;
  logic        echo_report_ready;
  logic [63:0] echo_report_data = '0;
  logic        ask_valid = 1'b0;
  logic        ask_ready;
  logic        replay_grant_valid;
  logic        replay_grant_ready = 1'b0;
  logic [39:0] replay_grant_data;
  logic        frame_captured;
  logic        frame_processed;
  logic        processing_busy;
  logic        sequencer_idle;
  logic        protocol_error;

  frame_sequencer dut (.*);

  // Environment settings, changed by the tests
  int  capture_time = 30;      // grant to END, longest
  int  write_time = 8;         // END popped to report, longest
  int  process_time = 40;      // start to echo END, longest
  int  read_time = 60;         // grant taken to next ask, longest
  int  abort_percent = 10;
  bit  replay_running = 1'b1;
  bit  hold_reports = 1'b0;    // keep capture reports from reaching the sequencer
  bit  hold_echo_reports = 1'b0;
  bit  expect_protocol_error = 1'b0;

  int errors = 0;
  int checks = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  function automatic int pick(int most);
    return most <= 1 ? 1 : 1 + int'($urandom_range(most - 1));
  endfunction

  // Domain resets as the environment sees them. The *_in_reset inputs follow two cycles
  // later, as the synchronized status from clock_reset does.
  bit adc_reset = 1'b0;
  bit sdram_reset = 1'b0;
  bit core_reset = 1'b0;
  bit [1:0] adc_delay = '0;
  bit [1:0] sdram_delay = '0;

  always @(posedge clk) begin
    adc_delay <= {adc_delay[0], adc_reset};
    sdram_delay <= {sdram_delay[0], sdram_reset};
    adc_in_reset <= adc_delay[1];
    sdram_in_reset <= sdram_delay[1];
  end

  // Capture model: grant crossing, capture, port 0 and its report crossing
  bit       grant_flying = 1'b0;
  bit [2:0] grant_flying_buffer;
  int       grant_flying_time;
  bit       capture_holds = 1'b0;
  bit [2:0] capture_buffer;
  int       capture_left;
  bit       end_flying = 1'b0;      // END token in the FIFO or being written by port 0
  bit       end_popped = 1'b0;      // popped by port 0, so no longer cleared by adc resets
  bit [2:0] end_buffer;
  bit       end_abort;
  int       end_left;
  bit       report_holds_abort;

  assign grant_ready = grant_rst_n && !grant_flying && !adc_reset;

  // Bridge model
  bit       bridge_busy = 1'b0;
  bit [2:0] bridge_input;
  bit [2:0] bridge_echo;
  bit [63:0] bridge_descriptor;
  int       bridge_left;
  bit       echo_end_flying = 1'b0;
  int       echo_end_left;
  bit       cancel_draining = 1'b0;
  int       cancel_left;

  assign bridge_idle = !bridge_busy && !cancel_draining;

  // Replay reader model
  bit       reader_holds = 1'b0;
  bit [2:0] reader_buffer;
  bit       reader_waiting = 1'b0;
  int       reader_left = 0;

  // Reference state
  bit        ref_captured [2];
  bit [15:0] ref_input_number [2];
  bit        ref_newest_valid = 1'b0;
  bit [2:0]  ref_newest_buffer;
  bit [15:0] ref_newest_number;
  bit [63:0] ref_newest_descriptor;
  bit [15:0] ref_counter = '0;
  bit        ref_granted_any = 1'b0;
  bit [15:0] ref_last_number;
  bit [2:0]  ref_last_buffer;
  int        grants_with_echo = 0;
  int        frames_done = 0;
  int        captures_done = 0;
  int        grants_offered = 0;
  bit        sdram_seen_before = 1'b0;

  // Checker: the checks read the reference as the previous edge left it, then update it
  function automatic int holders(int index);
    int count = 0;
    bit [2:0] buffer = 3'(index);
    if ((grant_flying && grant_flying_buffer == buffer) || (capture_holds && capture_buffer == buffer) ||
        (end_flying && end_buffer == buffer) ||
        (capture_report_valid && capture_report_data[3:1] == buffer)) count++;
    if (bridge_busy && bridge_input == buffer) count++;
    if ((bridge_busy && bridge_echo == buffer) ||
        (echo_end_flying && bridge_echo == buffer) ||
        (echo_report_valid && echo_report_data[3:1] == buffer)) count++;
    if (reader_holds && reader_buffer == buffer) count++;
    return count;
  endfunction

  bit        answer_due = 1'b0;
  bit [39:0] answer_expected;

  always @(posedge clk) begin
    if (rst_n) begin
      // one holder a buffer
      for (int buffer = 0; buffer < 5; buffer++) begin
        if (holders(buffer) > 1) fail($sformatf("buffer %0d has %0d holders", buffer, holders(buffer)));
      end
      if (protocol_error && !expect_protocol_error) fail("unexpected protocol error");
      if (grant_valid && (adc_in_reset || sdram_in_reset)) fail("capture grant offered during a reset");
      if (sdram_in_reset && sdram_seen_before && grant_rst_n)
        fail("grant crossing out of reset during an sdram reset");
      sdram_seen_before = sdram_in_reset;
      if (grant_valid && grant_ready) grants_offered++;

      // the answer registered at the ask
      if (answer_due) begin
        checks++;
        if (replay_grant_data !== answer_expected)
          fail($sformatf("replay answer %h, the newest complete echo gives %h", replay_grant_data,
                         answer_expected));
      end
      answer_due = 1'b0;
      if (ask_valid && ask_ready) begin
        answer_due = 1'b1;
        answer_expected = (ref_newest_valid && replay_enable)
            ? {1'b1, ref_newest_descriptor[23:16], ref_newest_descriptor[15:4], ref_newest_number,
               ref_newest_buffer}
            : 40'b0;
      end

      // oldest captured frame first, numbered at capture
      if (process_start) begin
        automatic int index = process_input[0];
        automatic int other = 1 - index;
        checks++;
        if (process_input > 3'd1 || !ref_captured[index])
          fail($sformatf("processing of input buffer %0d, which holds no captured frame", process_input));
        else if (ref_captured[other] && 16'(ref_input_number[other] - ref_input_number[index]) >= 16'h8000)
          fail($sformatf("processing of frame %0d before the older frame %0d",
                         ref_input_number[index], ref_input_number[other]));
        if (process_descriptor[47:32] != ref_input_number[index])
          fail($sformatf("echo numbered %0d for frame %0d", process_descriptor[47:32],
                         ref_input_number[index]));
        if (process_descriptor[3:1] != process_echo) fail("echo descriptor names another buffer");
        ref_captured[index] = 1'b0;
      end

      // granted frame numbers rise
      if (replay_grant_valid && replay_grant_ready && replay_grant_data[39]) begin
        checks++;
        grants_with_echo++;
        if (ref_granted_any) begin
          if (16'(replay_grant_data[18:3] - ref_last_number) >= 16'h8000)
            fail($sformatf("replay granted frame %0d after frame %0d", replay_grant_data[18:3],
                           ref_last_number));
          if (replay_grant_data[18:3] == ref_last_number && replay_grant_data[2:0] != ref_last_buffer)
            fail("two echo buffers carry one frame number");
        end
        ref_granted_any = 1'b1;
        ref_last_number = replay_grant_data[18:3];
        ref_last_buffer = replay_grant_data[2:0];
      end

      // reports taken
      if (capture_report_valid && capture_report_ready && !capture_report_data[0] &&
          dut.capture_granted && capture_report_data[3:1] == {2'b0, dut.capture_buffer}) begin
        ref_captured[int'(capture_report_data[1])] = 1'b1;
        ref_input_number[int'(capture_report_data[1])] = ref_counter;
        ref_counter++;
        captures_done++;
      end
      if (echo_report_valid && echo_report_ready) begin
        ref_newest_valid = 1'b1;
        ref_newest_buffer = echo_report_data[3:1];
        ref_newest_number = echo_report_data[47:32];
        ref_newest_descriptor = echo_report_data;
        frames_done++;
      end
    end
    if (!rst_n || sdram_in_reset) begin
      ref_captured[0] = 1'b0;
      ref_captured[1] = 1'b0;
      ref_newest_valid = 1'b0;
      answer_due = 1'b0;
    end
  end

  // Environment
  always @(posedge clk) begin
    // Grant crossing
    if (!grant_rst_n || adc_reset || core_reset) grant_flying <= 1'b0;
    else if (grant_valid && grant_ready) begin
      grant_flying <= 1'b1;
      grant_flying_buffer <= grant_buffer;
      grant_flying_time <= pick(4);
    end else if (grant_flying) begin
      if (grant_flying_time > 1) grant_flying_time <= grant_flying_time - 1;
      else if (!capture_holds && !sdram_reset) begin
        grant_flying <= 1'b0;
        capture_holds <= 1'b1;
        capture_buffer <= grant_flying_buffer;
        capture_left <= pick(capture_time);
      end
    end

    // Capture writes its frame and sends END
    if (capture_holds && !adc_reset && !sdram_reset && !core_reset && !end_flying) begin
      if (capture_left > 1) capture_left <= capture_left - 1;
      else begin
        capture_holds <= 1'b0;
        end_flying <= 1'b1;
        end_popped <= 1'b0;
        end_buffer <= capture_buffer;
        end_abort <= int'($urandom_range(99)) < abort_percent;
        end_left <= pick(write_time);
      end
    end

    // Port 0 writes and reports
    if (end_flying && !sdram_reset) begin
      if (end_left > 1) begin
        end_left <= end_left - 1;
        end_popped <= 1'b1;
      end else if (!capture_report_valid && !hold_reports) begin
        end_flying <= 1'b0;
        if (rst_n && !core_reset) begin
          capture_report_valid <= 1'b1;
          capture_report_data <= {16'h1234, 16'h0, 8'd4, 8'd4, 12'd100, end_buffer, end_abort};
        end
      end
    end
    if (capture_report_valid && capture_report_ready) capture_report_valid <= 1'b0;

    // Bridge
    if (process_start && rst_n) begin
      bridge_busy <= 1'b1;
      bridge_input <= process_input;
      bridge_echo <= process_echo;
      bridge_descriptor <= process_descriptor;
      bridge_left <= pick(process_time);
    end else if (bridge_busy && !process_abort) begin
      if (bridge_left > 1) bridge_left <= bridge_left - 1;
      else begin
        bridge_busy <= 1'b0;
        echo_end_flying <= 1'b1;
        echo_end_left <= pick(write_time);
      end
    end
    if (process_abort && (bridge_busy || echo_end_flying)) begin
      bridge_busy <= 1'b0;
      echo_end_flying <= 1'b0;
      cancel_draining <= 1'b1;
      cancel_left <= pick(6);
    end
    if (cancel_draining && !process_abort) begin
      if (cancel_left > 1) cancel_left <= cancel_left - 1;
      else cancel_draining <= 1'b0;
    end
    if (echo_end_flying && !sdram_reset && !process_abort) begin
      if (echo_end_left > 1) echo_end_left <= echo_end_left - 1;
      else if (!echo_report_valid && !hold_echo_reports) begin
        echo_end_flying <= 1'b0;
        echo_report_valid <= 1'b1;
        echo_report_data <= {bridge_descriptor[63:32], 8'(bridge_descriptor[23:16]),
                             bridge_descriptor[23:4], bridge_echo, 1'b0};
      end
    end
    if (echo_report_valid && echo_report_ready) echo_report_valid <= 1'b0;

    // Replay reader
    if (replay_running && !sdram_reset && !core_reset && rst_n) begin
      if (!ask_valid && !reader_waiting) begin
        if (reader_left > 1) reader_left <= reader_left - 1;
        else ask_valid <= 1'b1;
      end
      if (ask_valid && ask_ready) begin
        ask_valid <= 1'b0;
        reader_holds <= 1'b0;
        reader_waiting <= 1'b1;
        replay_grant_ready <= 1'b0;
      end
      if (reader_waiting && replay_grant_valid && !replay_grant_ready) replay_grant_ready <= 1'b1;
      if (replay_grant_valid && replay_grant_ready) begin
        replay_grant_ready <= 1'b0;
        reader_waiting <= 1'b0;
        reader_holds <= replay_grant_data[39];
        reader_buffer <= replay_grant_data[2:0];
        reader_left <= pick(read_time);
      end
    end

    // Resets clear what they touch
    if (sdram_reset) begin
      end_flying <= 1'b0;
      capture_report_valid <= 1'b0;
      echo_report_valid <= 1'b0;
      echo_end_flying <= 1'b0;
      ask_valid <= 1'b0;
      reader_holds <= 1'b0;
      reader_waiting <= 1'b0;
      replay_grant_ready <= 1'b0;
      reader_left <= pick(10);
    end
    if (sdram_reset || core_reset) capture_holds <= 1'b0;
    if (adc_reset) begin
      capture_holds <= 1'b0;
      if (end_flying && !end_popped) end_flying <= 1'b0;
    end
    if (core_reset) begin
      if (end_flying && !end_popped) end_flying <= 1'b0;
      capture_report_valid <= 1'b0;
      echo_report_valid <= 1'b0;
      echo_end_flying <= 1'b0;
      bridge_busy <= 1'b0;
      cancel_draining <= 1'b0;
      ask_valid <= 1'b0;
      reader_holds <= 1'b0;
      reader_waiting <= 1'b0;
      replay_grant_ready <= 1'b0;
      reader_left <= pick(10);
    end
  end

  // Reset helpers. A reset lasts until a popped END has been reported, the timing rule
  // that the protocol relies on. Tests act on the falling edge, away from the checks.
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic reset_adc(int cycles);
    @(negedge clk);
    adc_reset = 1'b1;
    wait_cycles(cycles);
    while (end_flying && end_popped) @(negedge clk);
    adc_reset = 1'b0;
  endtask

  task automatic reset_sdram(int cycles);
    @(negedge clk);
    sdram_reset = 1'b1;
    wait_cycles(cycles);
    sdram_reset = 1'b0;
  endtask

  task automatic reset_core(int cycles, bit drain = 1'b1);
    @(negedge clk);
    core_reset = 1'b1;
    rst_n = 1'b0;
    wait_cycles(cycles);
    while (drain && end_flying && end_popped) @(negedge clk);
    rst_n = 1'b1;
    core_reset = 1'b0;
  endtask

  task automatic wait_for(ref int counter, input int target, input int limit, input string what);
    int waited = 0;
    while (counter < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (counter < target) fail($sformatf("timed out waiting for %s", what));
  endtask

  // Directed tests
  task automatic test_flow();
    int start_frames = frames_done;
    int start_grants = grants_with_echo;
    $display("test flow: capture, processing and replay of 6 frames");
    abort_percent = 0;
    wait_for(frames_done, start_frames + 6, 20000, "6 processed frames");
    wait_for(grants_with_echo, start_grants + 3, 20000, "replay grants");
    abort_percent = 10;
  endtask

  // The ask and the echo report meet in one cycle: the report goes first
  task automatic test_grant_point();
    int start_frames;
    $display("test grant point: echo report and replay ask in the same cycle");
    replay_running = 1'b0;
    while (ask_valid || reader_waiting || replay_grant_valid) @(negedge clk);
    hold_echo_reports = 1'b1;
    while (!(echo_end_flying && echo_end_left <= 1)) @(negedge clk);
    start_frames = frames_done;
    echo_report_valid = 1'b1;
    echo_report_data = {bridge_descriptor[63:32], 8'(bridge_descriptor[23:16]),
                        bridge_descriptor[23:4], bridge_echo, 1'b0};
    echo_end_flying = 1'b0;
    ask_valid = 1'b1;
    hold_echo_reports = 1'b0;
    @(negedge clk);
    checks++;
    if (frames_done != start_frames + 1 || !ask_valid) fail("grant point: the report did not go first");
    while (!ask_ready) @(negedge clk);
    @(negedge clk);
    ask_valid = 1'b0;
    reader_holds = 1'b0;
    while (!replay_grant_valid) @(negedge clk);
    checks++;
    if (!replay_grant_data[39] || replay_grant_data[2:0] != echo_report_data[3:1])
      fail("grant point: the ask did not get the echo completed in the same cycle");
    replay_grant_ready = 1'b1;
    @(negedge clk);
    replay_grant_ready = 1'b0;
    reader_holds = replay_grant_data[39];
    reader_buffer = replay_grant_data[2:0];
    reader_left = 30;
    replay_running = 1'b1;
  endtask

  // Counterexample early_capture_grant: the adc reset ends before the sequencer sees it
  task automatic test_adc_reset_grant();
    $display("test adc reset: no grant until the reset is seen to end");
    capture_time = 1000000;
    while (!capture_holds) @(negedge clk);
    fork reset_adc(40); join_none
    @(negedge clk);
    while (adc_reset || adc_in_reset) begin
      @(negedge clk);
      if (grant_valid) fail("capture grant offered before the adc reset was seen to end");
    end
    checks++;
    if (grant_valid) fail("capture grant offered in the cycle the adc reset was seen to end");
    capture_time = 30;
    wait_for(grants_offered, grants_offered + 1, 50, "a capture grant after the adc reset");
  endtask

  // An END popped before the adc reset is still reported, and taken
  task automatic test_adc_reset_report();
    int start_captures;
    $display("test adc reset: END written across the reset");
    write_time = 30;
    abort_percent = 0;
    while (!(end_flying && end_popped && end_left > 6)) @(negedge clk);
    start_captures = captures_done;
    reset_adc(4);
    wait_cycles(10);
    checks++;
    if (captures_done != start_captures + 1) fail("a frame written before the adc reset was lost");
    write_time = 8;
    abort_percent = 10;
  endtask

  // Counterexample grant_in_flight: an sdram reset meets a grant in the crossing
  task automatic test_sdram_reset_grant();
    $display("test sdram reset: grant in flight");
    while (!(grant_valid && grant_ready)) @(negedge clk);
    @(negedge clk);
    reset_sdram(30);
    checks++;
    if (capture_holds || grant_flying) fail("the capture still holds a grant after the sdram reset");
    wait_for(grants_offered, grants_offered + 1, 50, "a capture grant after the sdram reset");
  endtask

  // Counterexample stale_capture_report: a report that outlives a core reset is refused
  task automatic test_stale_report();
    $display("test core reset: stale capture report");
    hold_reports = 1'b1;
    while (!(end_flying && end_left <= 1)) @(negedge clk);
    capture_enable = 1'b0;
    expect_protocol_error = 1'b1;
    reset_core(10, 1'b0);
    // The report lands after the reset, which the timing rule forbids. The sequencer must
    // refuse it rather than take it for a new frame.
    capture_report_valid = 1'b1;
    capture_report_data = {16'h1234, 16'h0, 8'd4, 8'd4, 12'd100, end_buffer, 1'b0};
    end_flying = 1'b0;
    hold_reports = 1'b0;
    @(negedge clk);
    checks++;
    if (capture_report_valid) fail("stale report not taken");
    if (!protocol_error) fail("stale capture report taken without an error");
    if (dut.input_state[0] != 2'd0 || dut.input_state[1] != 2'd0)
      fail("stale capture report changed the table");
    @(negedge clk);
    expect_protocol_error = 1'b0;
    capture_enable = 1'b1;
  endtask

  // Counterexample replay_buffer_reused: the replay keeps an echo through later frames
  task automatic test_replay_hold();
    int start_frames;
    bit [2:0] held;
    $display("test replay hold: a held echo is never rewritten");
    abort_percent = 0;
    while (!reader_holds) @(negedge clk);
    read_time = 1000000;
    reader_left = 1000000;
    held = reader_buffer;
    start_frames = frames_done;
    wait_for(frames_done, start_frames + 4, 40000, "4 frames while the replay holds an echo");
    checks++;
    if (!reader_holds || reader_buffer != held) fail("replay lost its echo");
    read_time = 60;
    reader_left = 5;
    abort_percent = 10;
  endtask

  // Both input buffers captured while processing is off: the older goes first
  task automatic test_oldest_first();
    int start_frames;
    $display("test oldest first: two captured frames wait for processing");
    abort_percent = 0;
    processing_enable = 1'b0;
    for (int waited = 0; !(ref_captured[0] && ref_captured[1]); waited++) begin
      if (waited == 40000) begin
        fail("timed out waiting for two captured frames");
        break;
      end
      @(negedge clk);
    end
    checks++;
    start_frames = frames_done;
    processing_enable = 1'b1;
    wait_for(frames_done, start_frames + 2, 20000, "the two waiting frames");
    abort_percent = 10;
  endtask

  // Random traffic with every reset
  task automatic test_random(int rounds);
    int start_grants;
    int start_frames;
    $display("test random: %0d rounds of traffic and resets", rounds);
    for (int round = 0; round < rounds; round++) begin
      wait_cycles(pick(400));
      case ($urandom_range(5))
        0: reset_adc(pick(30) + 4);
        1: reset_sdram(pick(30) + 4);
        2: reset_core(pick(30) + 4);
        3: begin
          fork reset_adc(pick(60) + 4); join_none
          wait_cycles(pick(20));
          reset_sdram(pick(30) + 4);
          wait_cycles(80);
        end
        default: ;
      endcase
    end
    abort_percent = 0;
    start_grants = grants_with_echo;
    start_frames = frames_done;
    wait_for(frames_done, start_frames + 2, 20000, "frames after the random resets");
    wait_for(grants_with_echo, start_grants + 1, 20000, "a replay grant after the random resets");
    abort_percent = 10;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ref_captured[0] = 1'b0;
    ref_captured[1] = 1'b0;
    wait_cycles(3);
    board_rst_n = 1'b1;
    rst_n = 1'b1;
    test_flow();
    test_grant_point();
    test_adc_reset_grant();
    test_adc_reset_report();
    test_sdram_reset_grant();
    test_stale_report();
    test_replay_hold();
    test_oldest_first();
    test_random(60);
    test_flow();
    if (frames_done < 10) fail("too few frames processed");
    if (errors == 0)
      $display("sequencer_tb: PASS (%0d checks, %0d frames processed, %0d replay grants)",
               checks, frames_done, grants_with_echo);
    else
      $display("sequencer_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("sequencer_tb: FAIL (time-out)");
    $finish;
  end

endmodule
