// Stream adapter between the SDRAM ports and the echo core
//
// A reader issues port 2 runs of up to 64 words over every chirp slot of the input buffer,
// never more than the read FIFO can hold. A feeder takes each chirp's two header words,
// hands the chirp to the core and feeds its samples. A writer sends START and the copied
// header words for each chirp, packs the echo samples into DATA tokens for port 3 and ends
// the frame with END. On cancel, the chirps the core has taken are drained with zero
// samples and their echoes dropped, so the core is empty when we report idle.
module speed_bridge #(
  parameter int READ_FIFO_WORDS = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        cancel,
  input  logic [2:0]  input_buffer,
  input  logic [2:0]  echo_buffer,
  // the frame's END descriptor, already carrying its frame number and echo buffer
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] descriptor,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        idle,

  output logic        read_command_valid,
  input  logic        read_command_ready,
  output logic [20:0] read_address,
  output logic [6:0]  read_length,
  input  logic        read_data_valid,
  output logic        read_data_pop,
  input  logic [63:0] read_data,

  output logic        core_frame_start,
  output logic        chirp_valid,
  input  logic        chirp_ready,
  output logic [47:0] chirp_timestamp,
  output logic [11:0] chirp_samples,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [27:0] in_sample,
  input  logic        out_valid,
  output logic        out_ready,
  input  logic [27:0] out_sample,
  input  logic        out_last,

  output logic        token_valid,
  input  logic        token_ready,
  output logic [65:0] token
);

  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_START = 2'b01;
  localparam logic [1:0] KIND_END = 2'b10;
  localparam int OWED_BITS = $clog2(READ_FIFO_WORDS + 64 + 1);

  // Frame shape, latched at start
  logic [2:0]  frame_input;
  logic [2:0]  frame_echo;
  logic [11:0] frame_samples;
  logic [7:0]  frame_chirps;
  logic [31:0] frame_number_offset;
  logic [19:0] frame_shape;
  logic [10:0] chirp_words;
  logic        cancelling;

  assign chirp_words = 11'd2 + 11'((frame_samples + 12'd1) >> 1);

  // Reader: port 2 runs
  logic        reading;
  logic [6:0]  read_chirp;
  logic [10:0] read_word;
  logic [10:0] words_left;
  logic [OWED_BITS-1:0] words_owed;
  logic        read_accept;

  assign words_left = chirp_words - read_word;
  assign read_length = words_left > 11'd64 ? 7'd64 : 7'(words_left);
  assign read_address = {frame_input, read_chirp, read_word};
  assign read_command_valid = reading && !cancelling &&
                              32'(words_owed) + 32'(read_length) <= READ_FIFO_WORDS;
  assign read_accept = read_command_valid && read_command_ready;

  // Feeder: header words, chirp hand-over and samples
  typedef enum logic [2:0] {
    FEED_IDLE, FEED_HEADER0, FEED_HEADER1, FEED_CHIRP, FEED_SAMPLES
  } feed_state_t;

  feed_state_t feed_state;
  logic [6:0]  feed_chirp;
  logic [63:0] header0;
  logic [63:0] header1;
  logic [11:0] feed_left;
  logic        feed_high;

  // Header queue, feeder to writer, two entries
  logic [63:0] queue_header0 [2];
  logic [63:0] queue_header1 [2];
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_push;
  logic        queue_pop;

  assign chirp_valid = feed_state == FEED_CHIRP && (cancelling || queue_count < 2'd2);
  assign chirp_timestamp = header0[47:0];
  assign chirp_samples = frame_samples;

  assign in_valid = feed_state == FEED_SAMPLES && (cancelling || read_data_valid);
  assign in_sample = cancelling ? 28'd0
                   : feed_high ? {read_data[61:48], read_data[45:32]}
                   : {read_data[29:16], read_data[13:0]};

  logic feed_word_done;
  assign feed_word_done = feed_state == FEED_SAMPLES && !cancelling && in_valid && in_ready &&
                          (feed_high || feed_left == 12'd1);
  assign read_data_pop = !cancelling && read_data_valid &&
                         ((feed_state == FEED_HEADER0) || (feed_state == FEED_HEADER1) ||
                          feed_word_done);
  assign queue_push = chirp_valid && chirp_ready && !cancelling;

  // Writer: START, header copies, echo words, END
  typedef enum logic [2:0] {
    WRITE_IDLE, WRITE_START, WRITE_HEADER0, WRITE_HEADER1, WRITE_SAMPLES, WRITE_END
  } write_state_t;

  write_state_t write_state;
  logic [6:0]   write_chirp;
  logic [63:0]  write_header0;
  logic [63:0]  write_header1;
  logic         pack_high;
  logic [31:0]  pack_low;
  logic [1:0]   chirps_in_core;
  logic         token_pending;

  assign queue_pop = write_state == WRITE_START && queue_count != 2'd0 && !token_pending &&
                     !cancelling;
  assign out_ready = cancelling || (write_state == WRITE_SAMPLES && !token_pending);

  function automatic logic [31:0] memory_sample(logic [27:0] sample);
    return {{2{sample[27]}}, sample[27:14], {2{sample[13]}}, sample[13:0]};
  endfunction

  assign token_valid = token_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_input <= '0;
      frame_echo <= '0;
      frame_samples <= '0;
      frame_chirps <= '0;
      frame_number_offset <= '0;
      frame_shape <= '0;
      cancelling <= 1'b0;
      core_frame_start <= 1'b0;
      reading <= 1'b0;
      read_chirp <= '0;
      read_word <= '0;
      words_owed <= '0;
      feed_state <= FEED_IDLE;
      feed_chirp <= '0;
      header0 <= '0;
      header1 <= '0;
      feed_left <= '0;
      feed_high <= 1'b0;
      queue_count <= '0;
      queue_head <= 1'b0;
      for (int entry = 0; entry < 2; entry++) begin
        queue_header0[entry] <= '0;
        queue_header1[entry] <= '0;
      end
      write_state <= WRITE_IDLE;
      write_chirp <= '0;
      write_header0 <= '0;
      write_header1 <= '0;
      pack_high <= 1'b0;
      pack_low <= '0;
      chirps_in_core <= '0;
      token_pending <= 1'b0;
      token <= '0;
    end else begin
      core_frame_start <= 1'b0;

      // Frame start
      if (start && idle && !cancel) begin
        frame_input <= input_buffer;
        frame_echo <= echo_buffer;
        frame_samples <= descriptor[15:4];
        frame_chirps <= descriptor[23:16];
        frame_number_offset <= descriptor[63:32];
        frame_shape <= descriptor[23:4];
        core_frame_start <= 1'b1;
        reading <= 1'b1;
        read_chirp <= '0;
        read_word <= '0;
        feed_state <= FEED_HEADER0;
        feed_chirp <= '0;
        write_state <= WRITE_START;
        write_chirp <= '0;
      end

      // Reader
      if (read_accept) begin
        if (32'(read_length) == 32'(words_left)) begin
          read_word <= '0;
          read_chirp <= read_chirp + 1'b1;
          if (8'(read_chirp) + 8'd1 == frame_chirps) reading <= 1'b0;
        end else begin
          read_word <= read_word + 11'(read_length);
        end
      end
      words_owed <= words_owed + (read_accept ? OWED_BITS'(read_length) : '0)
                  - OWED_BITS'(read_data_pop);

      // Feeder
      case (feed_state)
        FEED_HEADER0: if (read_data_pop) begin
          header0 <= read_data;
          feed_state <= FEED_HEADER1;
        end
        FEED_HEADER1: if (read_data_pop) begin
          header1 <= read_data;
          feed_state <= FEED_CHIRP;
        end
        FEED_CHIRP: if (chirp_valid && chirp_ready) begin
          feed_left <= frame_samples;
          feed_high <= 1'b0;
          feed_state <= FEED_SAMPLES;
        end
        FEED_SAMPLES: if (in_valid && in_ready) begin
          feed_high <= !feed_high;
          feed_left <= feed_left - 1'b1;
          if (feed_left == 12'd1) begin
            feed_chirp <= feed_chirp + 1'b1;
            if (cancelling || 8'(feed_chirp) + 8'd1 == frame_chirps) feed_state <= FEED_IDLE;
            else feed_state <= FEED_HEADER0;
          end
        end
        default: ;
      endcase

      // Header queue
      if (queue_push) begin
        queue_header0[queue_head ^ queue_count[0]] <= header0;
        queue_header1[queue_head ^ queue_count[0]] <= header1;
      end
      if (queue_push && !queue_pop) queue_count <= queue_count + 1'b1;
      if (queue_pop && !queue_push) queue_count <= queue_count - 1'b1;
      if (queue_pop) queue_head <= !queue_head;

      // Chirps inside the core
      chirps_in_core <= chirps_in_core + 2'(chirp_valid && chirp_ready)
                      - 2'(out_valid && out_ready && out_last);

      // Writer
      if (token_valid && token_ready) token_pending <= 1'b0;
      case (write_state)
        WRITE_START: if (queue_pop) begin
          write_header0 <= queue_header0[queue_head];
          write_header1 <= queue_header1[queue_head];
          token <= {KIND_START, 54'b0, write_chirp, frame_echo};
          token_pending <= 1'b1;
          write_state <= WRITE_HEADER0;
        end
        WRITE_HEADER0: if (!token_pending) begin
          token <= {KIND_DATA, write_header0};
          token_pending <= 1'b1;
          write_state <= WRITE_HEADER1;
        end
        WRITE_HEADER1: if (!token_pending) begin
          token <= {KIND_DATA, write_header1};
          token_pending <= 1'b1;
          pack_high <= 1'b0;
          write_state <= WRITE_SAMPLES;
        end
        WRITE_SAMPLES: if (out_valid && out_ready) begin
          pack_high <= !pack_high;
          if (!pack_high) pack_low <= memory_sample(out_sample);
          if (pack_high || out_last) begin
            token <= {KIND_DATA, pack_high ? memory_sample(out_sample) : 32'b0,
                      pack_high ? pack_low : memory_sample(out_sample)};
            token_pending <= 1'b1;
          end
          if (out_last) begin
            write_chirp <= write_chirp + 1'b1;
            if (8'(write_chirp) + 8'd1 == frame_chirps) write_state <= WRITE_END;
            else write_state <= WRITE_START;
          end
        end
        WRITE_END: if (!token_pending) begin
          token <= {KIND_END, frame_number_offset, frame_chirps, frame_shape, frame_echo, 1'b0};
          token_pending <= 1'b1;
          write_state <= WRITE_IDLE;
        end
        default: ;
      endcase

      // Cancel. The crossings were reset with the sdram domain, so only the core is left to drain.
      if (cancel) begin
        cancelling <= 1'b1;
        reading <= 1'b0;
        words_owed <= '0;
        write_state <= WRITE_IDLE;
        token_pending <= 1'b0;
        queue_count <= '0;
        if (feed_state == FEED_HEADER0 || feed_state == FEED_HEADER1) feed_state <= FEED_IDLE;
      end else if (cancelling && feed_state == FEED_IDLE && chirps_in_core == 2'd0) begin
        cancelling <= 1'b0;
      end
    end
  end

  assign idle = feed_state == FEED_IDLE && write_state == WRITE_IDLE && !token_pending &&
                !reading && !cancelling && chirps_in_core == 2'd0 && !core_frame_start;

endmodule
