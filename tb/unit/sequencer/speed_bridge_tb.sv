// Speed bridge with a stand-in echo core, port 2 and port 3 models
`timescale 1ns / 1ps

module speed_bridge_tb;

  localparam int FIFO_WORDS = 128;

  logic clk = 1'b0;
  always #10 clk = !clk;

  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        cancel = 1'b0;
  logic [2:0]  input_buffer = '0;
  logic [2:0]  echo_buffer = '0;
  logic [63:0] descriptor = '0;
  logic        idle;
  logic        read_command_valid;
  logic        read_command_ready;
  logic [20:0] read_address;
  logic [6:0]  read_length;
  logic        read_data_valid;
  logic        read_data_pop;
  logic [63:0] read_data;
  logic        core_frame_start;
  logic        chirp_valid;
  logic        chirp_ready;
  logic [47:0] chirp_timestamp;
  logic [11:0] chirp_samples;
  logic        in_valid;
  logic        in_ready;
  logic [27:0] in_sample;
  logic        out_valid;
  logic        out_ready;
  logic [27:0] out_sample;
  logic        out_last;
  logic        token_valid;
  logic        token_ready;
  logic [65:0] token;

  speed_bridge #(.READ_FIFO_WORDS(FIFO_WORDS)) dut (.*);

  int errors = 0;
  int checks = 0;
  int stall_percent = 30;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("%0t ERROR %s", $time, message);
  endtask

  // Random stalls, drawn once a cycle
  bit stall_read, stall_chirp, stall_in, stall_token;
  always @(posedge clk) begin
    stall_read <= $urandom_range(99) < stall_percent;
    stall_chirp <= $urandom_range(99) < stall_percent;
    stall_in <= $urandom_range(99) < stall_percent;
    stall_token <= $urandom_range(99) < stall_percent;
  end

  // Input buffer contents
  bit [63:0] memory [bit [20:0]];

  function automatic bit [31:0] memory_sample(bit [13:0] i, bit [13:0] q);
    return {{2{q[13]}}, q, {2{i[13]}}, i};
  endfunction

  task automatic fill_input(bit [2:0] buffer, int samples, int chirps, int seed);
    void'($urandom(seed));
    for (int chirp = 0; chirp < chirps; chirp++) begin
      bit [20:0] base = {buffer, 7'(chirp), 11'd0};
      memory[base] = {9'b0, 7'(chirp), 48'(64'h1000_0000 + 64'(chirp) * 64'd2400 + 64'(seed))};
      memory[base + 1] = {20'b0, 12'(samples), 32'(chirp * 2400)};
      for (int word = 0; word < (samples + 1) / 2; word++) begin
        bit [31:0] low = memory_sample(14'($urandom), 14'($urandom));
        bit [31:0] high = 2 * word + 1 < samples ? memory_sample(14'($urandom), 14'($urandom)) : 32'b0;
        memory[base + 21'(word + 2)] = {high, low};
      end
    end
  endtask

  // Port 2: commands in, words back after a latency, into a FIFO of FIFO_WORDS
  bit [20:0] pending_address [$];
  int        flush_ports = 0;
  bit [63:0] read_fifo [$];
  int        latency = 0;
  int        fifo_peak = 0;
  bit [2:0]  frame_input_buffer;
  int        frame_words;

  assign read_command_ready = !stall_read;
  assign read_data_valid = read_fifo.size() != 0;
  assign read_data = read_fifo.size() != 0 ? read_fifo[0] : 64'hx;

  always @(posedge clk) begin
    if (flush_ports != 0) begin
      pending_address.delete();
      read_fifo.delete();
    end else begin
      if (read_data_pop) begin
        if (read_fifo.size() == 0) fail("read FIFO popped while empty");
        else void'(read_fifo.pop_front());
      end
      if (read_command_valid && read_command_ready) begin
        checks++;
        if (read_length == 0 || read_length > 64) fail($sformatf("read run of %0d words", read_length));
        if (int'(read_address[8:0]) + int'(read_length) > 512) fail("read run crosses a row");
        if (read_address[20:18] != frame_input_buffer) fail("read of another buffer");
        if (int'(read_address[10:0]) + int'(read_length) > frame_words) fail("read beyond the chirp's words");
        for (int word = 0; word < int'(read_length); word++) pending_address.push_back(read_address + 21'(word));
      end
      if (pending_address.size() != 0) begin
        if (latency > 0) latency--;
        else begin
          if (read_fifo.size() >= FIFO_WORDS) fail("read FIFO overrun");
          if (read_fifo.size() + 1 > fifo_peak) fifo_peak = read_fifo.size() + 1;
          if (!memory.exists(pending_address[0])) read_fifo.push_back(64'hDEAD_BEEF_DEAD_BEEF);
          else read_fifo.push_back(memory[pending_address[0]]);
          void'(pending_address.pop_front());
          if ($urandom_range(99) < stall_percent) latency = $urandom_range(20);
        end
      end
    end
  end

  // Stand-in echo core: takes a chirp, exactly its samples, and gives back the samples
  // with I and Q swapped, in order, after a short delay
  int        core_chirps_open = 0;
  int        core_inputs_left = 0;
  int        core_lengths [$];
  bit [47:0] core_timestamps [$];
  bit [27:0] core_outputs [$];
  bit        core_outputs_last [$];
  int        frame_starts = 0;
  int        output_hold = 0;

  assign chirp_ready = core_chirps_open < 2 && core_inputs_left == 0 && !stall_chirp;
  // the real core takes one sample in 16 cycles, which lets the read FIFO fill up
  int core_pace = 1;
  int pace_count = 0;
  always @(posedge clk) pace_count <= pace_count + 1 >= core_pace ? 0 : pace_count + 1;

  assign in_ready = core_inputs_left > 0 && !stall_in && pace_count == 0;
  assign out_valid = core_outputs.size() != 0 && output_hold == 0;
  assign out_sample = core_outputs.size() != 0 ? core_outputs[0] : 28'hx;
  assign out_last = core_outputs.size() != 0 ? core_outputs_last[0] : 1'bx;

  always @(posedge clk) begin
    if (core_frame_start) begin
      frame_starts++;
      if (core_chirps_open != 0) fail("frame start while the core holds chirps");
    end
    if (chirp_valid && chirp_ready) begin
      core_chirps_open++;
      core_inputs_left = int'(chirp_samples);
      core_lengths.push_back(int'(chirp_samples));
      core_timestamps.push_back(chirp_timestamp);
    end
    if (in_valid && !(core_inputs_left > 0)) fail("input sample with no chirp open");
    if (in_valid && in_ready) begin
      core_inputs_left--;
      core_outputs.push_back({in_sample[13:0], in_sample[27:14]});
      core_outputs_last.push_back(core_inputs_left == 0);
    end
    if (out_valid && out_ready) begin
      if (core_outputs_last[0]) core_chirps_open--;
      void'(core_outputs.pop_front());
      void'(core_outputs_last.pop_front());
      output_hold = $urandom_range(99) < stall_percent ? $urandom_range(5) : 0;
    end else if (output_hold > 0) output_hold--;
  end

  // Port 3: tokens into the echo image
  bit [63:0] echo_memory [bit [20:0]];
  bit [20:0] write_address;
  bit        write_open = 1'b0;
  bit [63:0] end_descriptor;
  int        ends = 0;

  assign token_ready = !stall_token;

  always @(posedge clk) begin
    if (token_valid && token_ready && flush_ports == 0) begin
      case (token[65:64])
        2'b01: begin
          write_address = {token[2:0], token[9:3], 11'd0};
          write_open = 1'b1;
        end
        2'b00: begin
          if (!write_open) fail("DATA token before any START");
          echo_memory[write_address] = token[63:0];
          write_address++;
        end
        2'b10: begin
          end_descriptor = token[63:0];
          ends++;
          write_open = 1'b0;
        end
        default: fail("token of unknown kind");
      endcase
    end
  end

  // One frame through the bridge, checked word by word
  task automatic run_frame(bit [2:0] input_index, bit [2:0] echo_index, int samples, int chirps,
                           int seed, int cancel_after = 0);
    bit [63:0] frame_descriptor = {16'h0042, 16'(seed), 8'(chirps), 8'(chirps), 12'(samples),
                                   echo_index, 1'b0};
    int start_ends = ends;
    int start_frame_starts = frame_starts;
    int waited = 0;
    fill_input(input_index, samples, chirps, seed);
    echo_memory.delete();
    core_timestamps.delete();
    core_lengths.delete();
    frame_input_buffer = input_index;
    frame_words = 2 + (samples + 1) / 2;
    $display("frame: N = %0d, C = %0d%s", samples, chirps,
             cancel_after != 0 ? $sformatf(", cancelled after %0d cycles", cancel_after) : "");

    while (!idle) @(negedge clk);
    input_buffer = input_index;
    echo_buffer = echo_index;
    descriptor = frame_descriptor;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    if (cancel_after != 0) begin
      repeat (cancel_after) @(negedge clk);
      // the sdram reset clears both crossings while the bridge is cancelled
      cancel = 1'b1;
      flush_ports = 1;
      repeat (20) @(negedge clk);
      cancel = 1'b0;
      flush_ports = 0;
      while (!idle && waited < 100000) begin
        @(negedge clk);
        waited++;
      end
      checks++;
      if (!idle) fail("bridge not idle after a cancel");
      if (core_chirps_open != 0 || core_inputs_left != 0 || core_outputs.size() != 0)
        fail("bridge went idle with chirps left in the core");
      return;
    end

    while (ends == start_ends && waited < 2000000) begin
      @(negedge clk);
      waited++;
    end
    if (ends == start_ends) begin
      fail("no END token");
      return;
    end
    repeat (3) @(negedge clk);
    checks++;
    if (!idle) fail("bridge not idle after END");
    if (frame_starts != start_frame_starts + 1) fail("frame start not pulsed once");
    if (end_descriptor != {frame_descriptor[63:32], 8'(chirps), frame_descriptor[23:4], echo_index, 1'b0})
      fail($sformatf("END descriptor %h", end_descriptor));
    if (core_timestamps.size() != chirps) fail("core got the wrong number of chirps");

    for (int chirp = 0; chirp < chirps; chirp++) begin
      bit [20:0] source = {input_index, 7'(chirp), 11'd0};
      bit [20:0] target = {echo_index, 7'(chirp), 11'd0};
      checks++;
      if (core_timestamps[chirp] != memory[source][47:0]) fail($sformatf("chirp %0d timestamp", chirp));
      if (core_lengths[chirp] != samples) fail($sformatf("chirp %0d length", chirp));
      for (int word = 0; word < frame_words; word++) begin
        bit [63:0] expected;
        if (word < 2) expected = memory[source + 21'(word)];
        else begin
          bit [63:0] input_word = memory[source + 21'(word)];
          expected[31:0] = memory_sample(input_word[29:16], input_word[13:0]);
          expected[63:32] = 2 * (word - 2) + 1 < samples
                            ? memory_sample(input_word[61:48], input_word[45:32]) : 32'b0;
        end
        if (!echo_memory.exists(target + 21'(word))) begin
          fail($sformatf("chirp %0d word %0d not written", chirp, word));
          break;
        end
        if (echo_memory[target + 21'(word)] != expected) begin
          fail($sformatf("chirp %0d word %0d is %h, expected %h", chirp, word,
                         echo_memory[target + 21'(word)], expected));
          break;
        end
      end
      if (echo_memory.exists(target + 21'(frame_words))) fail($sformatf("chirp %0d written past its end", chirp));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    run_frame(3'd0, 3'd2, 100, 4, 11);
    run_frame(3'd1, 3'd3, 1, 1, 12);
    run_frame(3'd0, 3'd4, 131, 3, 13);
    stall_percent = 0;
    run_frame(3'd1, 3'd2, 7, 5, 14);
    stall_percent = 30;
    run_frame(3'd1, 3'd2, 2400, 2, 15);
    run_frame(3'd0, 3'd3, 300, 3, 16, 400);
    run_frame(3'd0, 3'd3, 300, 3, 17, 2500);
    run_frame(3'd0, 3'd3, 300, 3, 18);
    stall_percent = 60;
    run_frame(3'd1, 3'd4, 64, 2, 19);
    stall_percent = 0;
    core_pace = 16;
    fifo_peak = 0;
    run_frame(3'd0, 3'd2, 600, 2, 20);
    checks++;
    if (fifo_peak < FIFO_WORDS - 63) fail($sformatf("read FIFO never filled (peak %0d words)", fifo_peak));
    if (errors == 0) $display("speed_bridge_tb: PASS (%0d checks)", checks);
    else $display("speed_bridge_tb: FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("speed_bridge_tb: FAIL (time-out)");
    $finish;
  end

endmodule
