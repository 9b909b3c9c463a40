// Replay reader
//
// We ask the sequencer for an echo buffer, announce it with a FRAME token and stream it chirp
// by chirp into the replay FIFO, a HEADER token from the two header words and then the
// samples, read in runs that fit the FIFO's free space and never cross a row. The next buffer
// is asked for once the last chirp is fetched and the frame before has left the FIFO, and
// skip or end requests from the DAC side stop fetches of chirps that it drops anyway. Every
// FIFO word leaves from a register, and the room and skip arithmetic runs in register stages
// ahead of the decisions, so each decision waits three cycles after anything it depends on.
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
  localparam int RETRY_CYCLES = 255;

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
  logic [1:0] sequence_number;
  logic [6:0] chirp;
  logic [31:0] chirp_offset;
  logic [10:0] word;
  logic [10:0] words_left;
  logic header_second;
  logic [1:0] header_in_flight;
  logic [FIFO_ADDRESS_BITS+1:0] frame_words;
  logic frame_words_full;
  logic [7:0] retry_count;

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
  // free_words is write_free less the words owed. Each sum takes its own register stage, so
  // a decision waits three cycles after a command or a token, and the margin is added to the
  // run beforehand.
  logic [FIFO_ADDRESS_BITS+1:0] words_issued, words_returned, words_owed;
  logic [6:0] command_length;
  logic token_added;
  logic [1:0] words_removed;
  logic words_in_flight, word_returning, last_in_flight;
  logic signed [15:0] free_words;
  logic [6:0] run_length, run_wanted;
  logic [7:0] run_needed;
  logic run_fits, token_fits, nothing_owed;
  logic [2:0] settling;
  logic settled;
  logic row_short, chirp_short;
  logic [6:0] row_left;
  logic [15:0] drained_sum;
  logic frame_in_progress;
  logic previous_drained;

  assign word_returning = read_data_valid && words_in_flight;
  assign last_in_flight = words_issued == words_returned + 1'b1;
  // A run is 64 words, or less at the end of the chirp or of the row. The row has fewer than
  // 64 words left only in its last 64 words, and then 64 - word[5:0] of them.
  assign row_short = word[8:6] == 3'b111 && word[5:0] != 0;
  assign chirp_short = words_left < 11'd64;
  assign row_left = 7'd64 - 7'(word[5:0]);
  assign run_wanted = !row_short ? (chirp_short ? 7'(words_left) : 7'd64)
                    : !chirp_short || row_left < 7'(words_left) ? row_left : 7'(words_left);
  assign frame_words_full = frame_words == '1;
  assign settled = settling == '0;
  assign frame_in_progress = state == FRAME_TOKEN || state == HEADER_READ || state == HEADER_WAIT ||
                             state == HEADER_TOKEN || state == SAMPLES || state == NEXT_CHIRP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_owed <= '0;
      free_words <= '0;
      run_length <= '0;
      run_needed <= '0;
      run_fits <= 1'b0;
      token_fits <= 1'b0;
      nothing_owed <= 1'b0;
      drained_sum <= '0;
      previous_drained <= 1'b0;
    end else begin
      words_owed <= words_owed + (FIFO_ADDRESS_BITS+2)'(command_length) +
                    (FIFO_ADDRESS_BITS+2)'(token_added) - (FIFO_ADDRESS_BITS+2)'(words_removed);
      free_words <= 16'(fifo_write_free) - 16'(words_owed);
      run_length <= run_wanted;
      run_needed <= 8'(run_length) + 8'(FREE_MARGIN);
      run_fits <= free_words >= signed'({8'b0, run_needed});
      token_fits <= free_words > signed'(16'(FREE_MARGIN));
      nothing_owed <= words_owed == 0;
      drained_sum <= 16'(fifo_write_free) + 16'(frame_words);
      previous_drained <= drained_sum >= 16'(FIFO_DEPTH);
    end
  end

  // Handshakes, refused until the first cycle after reset has passed
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) running <= 1'b0;
    else running <= 1'b1;
  end

  // A core reset clears the ask and grant crossings, so we ask only once it has ended
  assign ask_valid = running && state == ASK && !core_in_reset;
  assign grant_ready = state == GRANT_WAIT && !core_in_reset;
  assign request_ready = running;

  // Commands
  always_comb begin
    read_command_valid = 1'b0;
    read_address = {buffer, chirp, state == HEADER_READ ? 11'd0 : word};
    read_length = run_length;
    if (state == HEADER_READ) begin
      read_command_valid = !end_requested;
      read_length = 7'd2;
    end else if (state == SAMPLES && settled && !chirp_dropped && words_left != 0 && run_fits) begin
      read_command_valid = 1'b1;
    end
  end

  // FIFO writes: sample words as they return, tokens only while nothing is in flight, each
  // through the write register. The room test stands in for fifo_write_ready, which only
  // counts the FIFO's own words.
  logic token_write, data_write, data_dropped, command_taken;
  logic [65:0] token;

  assign token_write = nothing_owed && settled && !fifo_in_reset && token_fits &&
                       ((state == FRAME_TOKEN && !end_requested) ||
                        (state == HEADER_TOKEN && !chirp_dropped));
  assign token = state == FRAME_TOKEN
      ? {KIND_FRAME, 8'b0, frame_chirps, 4'b0, frame_samples, 14'b0, sequence_number, frame_number}
      : {KIND_HEADER, frame_number[7:0], chirp == 7'(frame_chirps - 1'b1), chirp, 4'b0,
         frame_samples, chirp_offset};
  assign data_write = word_returning && !fifo_in_reset && state != BROKEN;
  assign data_dropped = word_returning && !data_write;
  assign command_taken = read_command_valid && read_command_ready && state == SAMPLES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_valid <= 1'b0;
      fifo_write_data <= '0;
      command_length <= '0;
      token_added <= 1'b0;
      words_removed <= '0;
      words_issued <= '0;
      words_returned <= '0;
      words_in_flight <= 1'b0;
      settling <= '0;
    end else begin
      fifo_write_valid <= data_write || token_write;
      fifo_write_data <= token_write ? token : {KIND_DATA, read_data};
      command_length <= command_taken ? read_length : '0;
      token_added <= token_write;
      words_removed <= 2'(fifo_write_valid) + 2'(data_dropped);
      words_issued <= words_issued + (FIFO_ADDRESS_BITS+2)'(command_length);
      if (word_returning) words_returned <= words_returned + 1'b1;
      words_in_flight <= command_taken || command_length != 0 ||
                         (words_in_flight && !(word_returning && last_in_flight));
      settling <= {settling[1:0], command_taken || token_write || state == HEADER_WAIT};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ASK;
      buffer <= '0;
      frame_number <= '0;
      frame_samples <= '0;
      frame_chirps <= '0;
      sequence_number <= '0;
      chirp <= '0;
      chirp_offset <= '0;
      word <= '0;
      words_left <= '0;
      header_second <= 1'b0;
      header_in_flight <= '0;
      frame_words <= '0;
      retry_count <= '0;
      skip_active <= 1'b0;
      end_requested <= 1'b0;
      skip_offset <= '0;
    end else begin
      // Words of this frame in the FIFO
      if (fifo_write_valid && fifo_write_ready && !frame_words_full) frame_words <= frame_words + 1'b1;
      if (state == HEADER_READ && read_command_valid && read_command_ready) begin
        header_in_flight <= 2'd2;
      end else if (read_data_valid && !words_in_flight && header_in_flight != 0) begin
        header_in_flight <= header_in_flight - 1'b1;
      end

      // Requests for the frame being read. A core reset frees its buffer, so the frame
      // stops as for an end request.
      if (core_in_reset && frame_in_progress) begin
        end_requested <= 1'b1;
      end else if (request_valid && request_ready && frame_in_progress &&
          request_data[3:2] == sequence_number) begin
        if (request_data[1:0] == REQUEST_SKIP) begin
          skip_active <= 1'b1;
          skip_offset <= request_data[35:4];
        end else if (request_data[1:0] == REQUEST_END) begin
          end_requested <= 1'b1;
        end
      end

      if (fifo_in_reset && state != ASK && state != GRANT_WAIT && state != RETRY) begin
        state <= BROKEN;
      end else begin
        case (state)
          ASK: if (ask_valid && ask_ready) state <= GRANT_WAIT;

          GRANT_WAIT: begin
            if (core_in_reset) begin
              state <= ASK;
            end else if (grant_valid) begin
              if (grant_data[39]) begin
                buffer <= grant_data[2:0];
                frame_number <= grant_data[18:3];
                frame_samples <= grant_data[30:19];
                frame_chirps <= grant_data[38:31];
                sequence_number <= sequence_number + 1'b1;
                chirp <= '0;
                skip_active <= 1'b0;
                end_requested <= 1'b0;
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
              state <= FETCHED;
            end else if (token_write) begin
              frame_words <= '0;
              state <= HEADER_READ;
            end
          end

          HEADER_READ: begin
            header_second <= 1'b0;
            if (end_requested) state <= FETCHED;
            else if (read_command_ready) state <= HEADER_WAIT;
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
              words_left <= 11'((frame_samples + 12'd1) >> 1);
              state <= SAMPLES;
            end
          end

          SAMPLES: begin
            if (read_command_valid && read_command_ready) begin
              word <= word + 11'(read_length);
              words_left <= words_left - 11'(read_length);
            end
            if (chirp_dropped || words_left == 0 ||
                (read_command_valid && read_command_ready && words_left == 11'(read_length))) begin
              state <= NEXT_CHIRP;
            end
          end

          NEXT_CHIRP: begin
            if (end_requested || chirp == 7'(frame_chirps - 1'b1)) begin
              state <= FETCHED;
            end else begin
              chirp <= chirp + 1'b1;
              state <= HEADER_READ;
            end
          end

          FETCHED: begin
            if (nothing_owed && settled && previous_drained) state <= ASK;
          end

          BROKEN: begin
            // The FIFO was reset under us, so the frame is given up and the next one asked
            // for once the buffer's last reads, header words too, have come back
            if (!fifo_in_reset && settled && nothing_owed && header_in_flight == 0) state <= ASK;
          end

          default: state <= ASK;
        endcase
      end
    end
  end

endmodule
