// Replay reader of commit 06c425b's parent, before frames were numbered by their FRAME token,
// kept unchanged below as the planted input of check-io-old-reader
// Replay reader
//
// We ask the sequencer for an echo buffer, announce it with a FRAME token and stream it chirp
// by chirp into the replay FIFO, a HEADER token from the two header words and then the
// samples, read in runs that fit the FIFO's free space and never cross a row. The next buffer
// is asked for once the last chirp is fetched and the frame before has left the FIFO, and
// skip or end requests from the DAC side stop fetches of chirps that it drops anyway. Every
// output leaves from a register, and every handshake input is registered before a decision
// uses it. The room, run and skip arithmetic runs in register stages ahead of the decisions,
// so each decision waits four cycles after anything it depends on.
module replay_reader #(
  parameter int FIFO_ADDRESS_BITS = 9
) (
  input  logic                       clk,
  input  logic                       rst_n,

  output logic                       ask_valid,
  input  logic                       ask_ready,
  input  logic                       grant_valid,
  output logic                       grant_ready,
  input  logic [39:0]                grant_data,

  output logic                       read_command_valid,
  input  logic                       read_command_ready,
  output logic [20:0]                read_address,
  output logic [6:0]                 read_length,
  input  logic                       read_data_valid,
  input  logic [63:0]                read_data,

  output logic                       fifo_write_valid,
  input  logic                       fifo_write_ready,
  output logic [65:0]                fifo_write_data,
  input  logic [FIFO_ADDRESS_BITS:0] fifo_write_free,
  input  logic                       fifo_in_reset,
  input  logic                       core_in_reset,

  input  logic                       request_valid,
  output logic                       request_ready,
  input  logic [35:0]                request_data
);

  localparam int FIFO_DEPTH = 1 << FIFO_ADDRESS_BITS;
  // Words kept in hand beyond those owed
  localparam int FREE_MARGIN = 2;
  // The none answer reaches RETRY a cycle after it is taken and the ask leaves a cycle after
  // RETRY ends, so the retry counts two cycles fewer to ask again 256 cycles after the answer
  localparam int RETRY_CYCLES = 253;

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_HEADER = 2'b01;
  localparam logic [1:0] KIND_FRAME = 2'b11;
  localparam logic [1:0] REQUEST_SKIP = 2'b01;
  localparam logic [1:0] REQUEST_END = 2'b10;

  typedef enum logic [3:0] {
    ASK, GRANT_WAIT, RETRY, FRAME_TOKEN, HEADER_READ, HEADER_WAIT, HEADER_TOKEN, SAMPLES,
    NEXT_CHIRP, FETCHED, BROKEN
  } state_t;

  state_t state;

  // Frame being read
  logic [2:0] buffer;
  logic [15:0] frame_number;
  logic [11:0] frame_samples;
  logic [7:0] frame_chirps;
  logic [10:0] chirp_words;
  logic [1:0] sequence_number;
  logic [6:0] chirp;
  logic last_chirp;
  logic [31:0] chirp_offset;
  logic [10:0] word;
  logic [10:0] words_left;
  logic words_left_zero;
  logic last_run;
  logic header_second;
  logic [1:0] header_in_flight;
  logic [FIFO_ADDRESS_BITS+1:0] frame_words;
  logic frame_words_full;
  logic [7:0] retry_count;

  // Flags kept beside the state: a frame is held from its grant to the next ask, and in
  // progress until it is fetched or broken
  logic frame_active, frame_in_progress;

  // Handshake inputs, each taken into a register before it steers anything
  logic grant_taken, grant_arrived;
  logic [39:0] grant_word;
  logic request_arrived;
  logic [35:0] request_word;

  assign grant_taken = grant_valid && grant_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_arrived <= 1'b0;
      grant_word <= '0;
      request_arrived <= 1'b0;
      request_word <= '0;
    end else begin
      grant_arrived <= grant_taken;
      grant_word <= grant_data;
      request_arrived <= request_valid && request_ready;
      request_word <= request_data;
    end
  end

  // Skip state from the DAC side. The test runs in two register stages, and skip_seen
  // follows skip_active by a cycle so a new skip never meets the offset before it.
  logic skip_active, skip_seen, end_requested;
  logic [31:0] skip_offset;
  logic chirp_dropped, skip_drops_chirp;
  logic signed [33:0] after_skip;

  assign chirp_dropped = end_requested || skip_drops_chirp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_skip <= '0;
      skip_seen <= 1'b0;
      skip_drops_chirp <= 1'b0;
    end else begin
      after_skip <= 34'(signed'({2'b0, chirp_offset}) - signed'({2'b0, skip_offset}));
      skip_seen <= skip_active;
      skip_drops_chirp <= skip_seen && (after_skip <<< 1) < signed'({22'b0, frame_samples});
    end
  end

  // Room in the FIFO. Words owed are those asked for or staged and not yet written, and
  // free_words is write_free less the words owed. Each sum and test takes its own register
  // stage, and the run is limited by the row a stage ahead of the chirp, so a decision waits
  // five cycles after a command or a token. The margin is added to the run beforehand.
  logic [FIFO_ADDRESS_BITS+1:0] words_owed, words_pending;
  logic [6:0] command_length, words_added;
  logic [1:0] words_removed;
  logic length_pending;
  logic words_in_flight, word_returning, last_in_flight;
  logic [FIFO_ADDRESS_BITS:0] free_seen;
  logic signed [15:0] free_words;
  logic [6:0] run_limit, run_length;
  logic [7:0] run_needed;
  logic run_fits, run_ready, token_fits, token_ready, nothing_owed;
  logic [15:0] drained_sum;
  logic previous_drained;

  assign word_returning = read_data_valid && words_in_flight;
  assign last_in_flight = words_pending == 1;
  assign frame_words_full = frame_words == '1;

  // A run is 64 words, or less at the end of the row or of the chirp. The row has fewer than
  // 64 words left only in its last 64 words, and then 64 - word[5:0] of them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_limit <= '0;
      run_length <= '0;
      run_needed <= '0;
      words_left_zero <= 1'b0;
      words_owed <= '0;
      free_seen <= '0;
      free_words <= '0;
      run_fits <= 1'b0;
      run_ready <= 1'b0;
      token_fits <= 1'b0;
      token_ready <= 1'b0;
      nothing_owed <= 1'b0;
      drained_sum <= '0;
      previous_drained <= 1'b0;
    end else begin
      run_limit <= word[8:6] == 3'b111 && word[5:0] != 0 ? 7'd64 - 7'(word[5:0]) : 7'd64;
      run_length <= words_left < 11'(run_limit) ? 7'(words_left) : run_limit;
      run_needed <= (words_left < 11'(run_limit) ? 8'(words_left) : 8'(run_limit)) + 8'(FREE_MARGIN);
      words_left_zero <= words_left == 0;
      words_owed <= words_owed + (FIFO_ADDRESS_BITS+2)'(words_added) -
                    (FIFO_ADDRESS_BITS+2)'(words_removed);
      // write_free shows a written word a cycle later than words_owed drops it, so
      // taking it through a register lines the two up
      free_seen <= fifo_write_free;
      free_words <= 16'(free_seen) - 16'(words_owed);
      run_fits <= free_words >= signed'({8'b0, run_needed});
      run_ready <= run_fits && !words_left_zero;
      token_fits <= free_words > signed'(16'(FREE_MARGIN));
      nothing_owed <= words_owed == 0;
      token_ready <= token_fits && nothing_owed;
      drained_sum <= 16'(free_seen) + 16'(frame_words);
      previous_drained <= drained_sum >= 16'(FIFO_DEPTH);
    end
  end

  // Settling. A command or a token holds decisions off for five cycles, and the header words
  // for four, because the skip test needs only three register stages after them.
  localparam int SETTLE_CYCLES = 5;
  localparam int HEADER_SETTLE_CYCLES = 4;

  logic [2:0] settle_count;
  logic settled;

  // Handshakes, refused until the first cycle after reset has passed. A core reset clears the
  // ask and grant crossings, so we ask only once it has ended. grant_ready drops a cycle
  // after core_in_reset rises, which is safe because the crossing itself is held in reset
  // from before core_in_reset rises and offers nothing.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      ask_valid <= 1'b0;
      grant_ready <= 1'b0;
    end else begin
      running <= 1'b1;
      ask_valid <= running && state == ASK && !core_in_reset && !(ask_valid && ask_ready);
      grant_ready <= state == GRANT_WAIT && !core_in_reset && !grant_taken && !grant_arrived;
    end
  end

  assign request_ready = running;

  // Port 1 commands. A sample run stays offered until port 1 takes it, and the word count
  // moves on when it is offered. A header read is offered on the way into HEADER_READ and
  // withdrawn there if the frame ends first.
  logic read_header, command_issued, command_taken;

  assign command_issued = state == SAMPLES && !read_command_valid && settled && !chirp_dropped &&
                          run_ready;
  assign command_taken = read_command_valid && read_command_ready && !read_header;

  // FIFO writes: sample words as they return, tokens only while nothing is in flight, each
  // through the write register. The room test stands in for fifo_write_ready, which only
  // counts the FIFO's own words. No token is written while a word is owed, so a returning
  // word alone selects the data.
  logic token_write, data_write, data_dropped;
  logic [65:0] token;

  assign token_write = token_ready && settled && !fifo_in_reset &&
                       ((state == FRAME_TOKEN && !end_requested) ||
                        (state == HEADER_TOKEN && !chirp_dropped));
  assign token = state == FRAME_TOKEN
      ? {KIND_FRAME, 8'b0, frame_chirps, 4'b0, frame_samples, 14'b0, sequence_number, frame_number}
      : {KIND_HEADER, frame_number[7:0], last_chirp, chirp, 4'b0, frame_samples, chirp_offset};
  assign data_write = word_returning && !fifo_in_reset && state != BROKEN;
  assign data_dropped = word_returning && !data_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_valid <= 1'b0;
      fifo_write_data <= '0;
      command_length <= '0;
      length_pending <= 1'b0;
      words_added <= '0;
      words_removed <= '0;
      words_pending <= '0;
      words_in_flight <= 1'b0;
      settle_count <= '0;
      settled <= 1'b0;
    end else begin
      fifo_write_valid <= data_write || token_write;
      fifo_write_data <= word_returning ? {KIND_DATA, read_data} : token;
      command_length <= command_taken ? read_length : '0;
      length_pending <= command_taken;
      // A token is never written in the cycle a sample run is taken, as runs are taken
      // only in SAMPLES
      words_added <= command_taken ? read_length : 7'(token_write);
      words_removed <= 2'(fifo_write_valid) + 2'(data_dropped);
      words_pending <= words_pending + (FIFO_ADDRESS_BITS+2)'(command_length) -
                       (FIFO_ADDRESS_BITS+2)'(word_returning);
      words_in_flight <= command_taken || length_pending ||
                         (words_in_flight && !(word_returning && last_in_flight));
      // settled is kept as a register of settle_count == 0
      if (command_issued || command_taken || token_write) begin
        settle_count <= 3'(SETTLE_CYCLES - 1);
        settled <= 1'b0;
      end else if (state == HEADER_WAIT && settle_count < 3'(HEADER_SETTLE_CYCLES)) begin
        settle_count <= 3'(HEADER_SETTLE_CYCLES - 1);
        settled <= 1'b0;
      end else if (settle_count != 0) begin
        settle_count <= settle_count - 1'b1;
        settled <= settle_count == 1;
      end else begin
        settled <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ASK;
      read_command_valid <= 1'b0;
      read_header <= 1'b0;
      read_address <= '0;
      read_length <= '0;
      last_run <= 1'b0;
      buffer <= '0;
      frame_number <= '0;
      frame_samples <= '0;
      frame_chirps <= '0;
      chirp_words <= '0;
      sequence_number <= '0;
      chirp <= '0;
      last_chirp <= 1'b0;
      chirp_offset <= '0;
      word <= '0;
      words_left <= '0;
      header_second <= 1'b0;
      header_in_flight <= '0;
      frame_words <= '0;
      retry_count <= '0;
      frame_active <= 1'b0;
      frame_in_progress <= 1'b0;
      skip_active <= 1'b0;
      end_requested <= 1'b0;
      skip_offset <= '0;
    end else begin
      chirp_words <= 11'((frame_samples + 12'd1) >> 1);
      last_chirp <= chirp == 7'(frame_chirps - 1'b1);

      // Words of this frame in the FIFO
      if (fifo_write_valid && fifo_write_ready && !frame_words_full) frame_words <= frame_words + 1'b1;
      if (read_command_valid && read_command_ready) begin
        read_command_valid <= 1'b0;
        if (read_header) header_in_flight <= 2'd2;
      end else if (read_data_valid && !words_in_flight && header_in_flight != 0) begin
        header_in_flight <= header_in_flight - 1'b1;
      end

      // Requests for the frame being read. A core reset frees its buffer, so the frame
      // stops as for an end request.
      if (core_in_reset && frame_in_progress) begin
        end_requested <= 1'b1;
      end else if (request_arrived && frame_in_progress && request_word[3:2] == sequence_number) begin
        if (request_word[1:0] == REQUEST_SKIP) begin
          skip_active <= 1'b1;
          skip_offset <= request_word[35:4];
        end else if (request_word[1:0] == REQUEST_END) begin
          end_requested <= 1'b1;
        end
      end

      if (fifo_in_reset && frame_active) begin
        frame_in_progress <= 1'b0;
        state <= BROKEN;
      end else begin
        case (state)
          ASK: if (ask_valid && ask_ready) state <= GRANT_WAIT;

          GRANT_WAIT: begin
            if (core_in_reset) begin
              state <= ASK;
            end else if (grant_arrived) begin
              if (grant_word[39]) begin
                buffer <= grant_word[2:0];
                frame_number <= grant_word[18:3];
                frame_samples <= grant_word[30:19];
                frame_chirps <= grant_word[38:31];
                sequence_number <= sequence_number + 1'b1;
                chirp <= '0;
                skip_active <= 1'b0;
                end_requested <= 1'b0;
                frame_active <= 1'b1;
                frame_in_progress <= 1'b1;
                state <= FRAME_TOKEN;
              end else begin
                retry_count <= 8'(RETRY_CYCLES);
                state <= RETRY;
              end
            end
          end

          RETRY: begin
            retry_count <= retry_count - 1'b1;
            if (retry_count == 0) state <= ASK;
          end

          FRAME_TOKEN: begin
            if (end_requested) begin
              frame_in_progress <= 1'b0;
              state <= FETCHED;
            end else if (token_write) begin
              frame_words <= '0;
              read_command_valid <= 1'b1;
              read_header <= 1'b1;
              read_address <= {buffer, chirp, 11'd0};
              read_length <= 7'd2;
              state <= HEADER_READ;
            end
          end

          HEADER_READ: begin
            header_second <= 1'b0;
            if (read_command_ready) begin
              state <= HEADER_WAIT;
            end else if (end_requested) begin
              read_command_valid <= 1'b0;
              frame_in_progress <= 1'b0;
              state <= FETCHED;
            end
          end

          HEADER_WAIT: begin
            if (read_data_valid && !words_in_flight) begin
              header_second <= 1'b1;
              if (header_second) begin
                chirp_offset <= read_data[31:0];
                state <= HEADER_TOKEN;
              end
            end
          end

          HEADER_TOKEN: begin
            if (settled && chirp_dropped) begin
              state <= NEXT_CHIRP;
            end else if (token_write) begin
              word <= 11'd2;
              words_left <= chirp_words;
              state <= SAMPLES;
            end
          end

          SAMPLES: begin
            if (command_issued) begin
              read_command_valid <= 1'b1;
              read_header <= 1'b0;
              read_address <= {buffer, chirp, word};
              read_length <= run_length;
              last_run <= words_left == 11'(run_length);
              word <= word + 11'(run_length);
              words_left <= words_left - 11'(run_length);
            end else if (read_command_valid) begin
              if (read_command_ready && last_run) state <= NEXT_CHIRP;
            end else if (chirp_dropped || (settled && words_left_zero)) begin
              state <= NEXT_CHIRP;
            end
          end

          NEXT_CHIRP: begin
            if (end_requested || last_chirp) begin
              frame_in_progress <= 1'b0;
              state <= FETCHED;
            end else begin
              chirp <= chirp + 1'b1;
              read_command_valid <= 1'b1;
              read_header <= 1'b1;
              read_address <= {buffer, chirp + 7'd1, 11'd0};
              read_length <= 7'd2;
              state <= HEADER_READ;
            end
          end

          FETCHED: begin
            if (nothing_owed && settled && previous_drained) begin
              frame_active <= 1'b0;
              state <= ASK;
            end
          end

          BROKEN: begin
            // The FIFO was reset under us, so the frame is given up and the next one asked
            // for once the buffer's last reads, header words too, have come back
            if (!fifo_in_reset && !read_command_valid && settled && nothing_owed &&
                header_in_flight == 0) begin
              frame_active <= 1'b0;
              state <= ASK;
            end
          end

          default: begin
            frame_active <= 1'b0;
            frame_in_progress <= 1'b0;
            state <= ASK;
          end
        endcase
      end
    end
  end

endmodule
