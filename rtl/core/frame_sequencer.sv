// Owner of the five frame buffers
//
// Buffers 0 and 1 take captured frames and buffers 2 to 4 take echoes. We grant an input
// buffer to the capture, hand the oldest captured frame and a free echo buffer to the speed
// bridge, and answer each replay ask with the newest complete echo. The table changes for
// at most one event a cycle, taken in a fixed order, so every decision sees the table as
// the previous event left it.
module frame_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        board_rst_n,

  input  logic        sdram_in_reset,
  input  logic        adc_in_reset,
  input  logic        capture_enable,
  input  logic        processing_enable,
  input  logic        replay_enable,

  output logic        grant_rst_n,
  output logic        grant_valid,
  input  logic        grant_ready,
  output logic [2:0]  grant_buffer,

  // The reports are whole END descriptors, of which only some fields are read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        capture_report_valid,
  output logic        capture_report_ready,
  input  logic [63:0] capture_report_data,

  output logic        process_start,
  output logic        process_abort,
  output logic [2:0]  process_input,
  output logic [2:0]  process_echo,
  output logic [63:0] process_descriptor,
  input  logic        bridge_idle,

  input  logic        echo_report_valid,
  output logic        echo_report_ready,
  input  logic [63:0] echo_report_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        ask_valid,
  output logic        ask_ready,
  output logic        replay_grant_valid,
  input  logic        replay_grant_ready,
  output logic [39:0] replay_grant_data,

  output logic        frame_captured,
  output logic        frame_processed,
  output logic        processing_busy,
  output logic        sequencer_idle,
  output logic        protocol_error
);

  typedef enum logic [1:0] {
    INPUT_FREE, INPUT_CAPTURE, INPUT_CAPTURED, INPUT_PROCESSING
  } input_state_t;

  typedef enum logic [1:0] {
    ECHO_FREE, ECHO_WRITING, ECHO_COMPLETE
  } echo_state_t;

  // Ownership table and descriptors
  input_state_t input_state [2];
  echo_state_t  echo_state [3];
  logic [63:0]  input_descriptor [2];
  logic [63:0]  echo_descriptor [3];

  logic       capture_granted;
  logic       capture_offered;
  logic       capture_buffer;
  logic       processing;
  logic       process_input_index;
  logic [1:0] process_echo_index;
  logic       newest_valid;
  logic [1:0] newest_index;
  logic       replay_valid;
  logic [1:0] replay_index;
  logic       replay_answer_pending;
  logic [39:0] replay_answer;

  logic [15:0] frame_counter;
  logic        adc_reset_seen;

  // Report fields
  logic [2:0] capture_report_buffer;
  logic [2:0] echo_report_buffer;
  logic       echo_report_known;
  logic [1:0] echo_report_index;

  assign capture_report_buffer = capture_report_data[3:1];
  assign echo_report_buffer = echo_report_data[3:1];
  assign echo_report_known = echo_report_buffer >= 3'd2 && echo_report_buffer <= 3'd4;
  assign echo_report_index = 2'(echo_report_buffer - 3'd2);

  // Choices for the next grant and the next frame to process
  logic       free_input_found;
  logic       free_input_index;
  logic       captured_found;
  logic       oldest_captured;
  logic       free_echo_found;
  logic [1:0] free_echo_index;
  logic       both_captured;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] number_gap;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    free_input_found = input_state[0] == INPUT_FREE || input_state[1] == INPUT_FREE;
    free_input_index = input_state[0] != INPUT_FREE;

    // Frame numbers wrap, so the older of two frames is the one behind by less than half
    both_captured = input_state[0] == INPUT_CAPTURED && input_state[1] == INPUT_CAPTURED;
    number_gap = input_descriptor[1][47:32] - input_descriptor[0][47:32];
    captured_found = input_state[0] == INPUT_CAPTURED || input_state[1] == INPUT_CAPTURED;
    if (both_captured) oldest_captured = number_gap[15];
    else oldest_captured = input_state[0] != INPUT_CAPTURED;

    free_echo_found = 1'b0;
    free_echo_index = 2'd0;
    for (int echo = 2; echo >= 0; echo--) begin
      if (echo_state[echo] == ECHO_FREE) begin
        free_echo_found = 1'b1;
        free_echo_index = 2'(echo);
      end
    end
  end

  // One event a cycle, in this order
  logic sdram_reset_event;
  logic adc_reset_end_event;
  logic echo_report_event;
  logic capture_report_event;
  logic ask_event;
  logic start_event;
  logic offer_event;

  always_comb begin
    sdram_reset_event = sdram_in_reset;
    echo_report_event = !sdram_reset_event && echo_report_valid;
    capture_report_event = !sdram_reset_event && !echo_report_event && capture_report_valid;
    adc_reset_end_event = !sdram_reset_event && !echo_report_event && !capture_report_event &&
                          adc_reset_seen && !adc_in_reset;
    ask_event = !sdram_reset_event && !echo_report_event && !capture_report_event &&
                !adc_reset_end_event && ask_valid && !replay_answer_pending;
    start_event = !sdram_reset_event && !echo_report_event && !capture_report_event &&
                  !adc_reset_end_event && !ask_event &&
                  processing_enable && !processing && bridge_idle && captured_found &&
                  free_echo_found;
    offer_event = !sdram_reset_event && !echo_report_event && !capture_report_event &&
                  !adc_reset_end_event && !ask_event && !start_event &&
                  capture_enable && !capture_granted && !adc_in_reset && !adc_reset_seen &&
                  free_input_found;
  end

  assign echo_report_ready = echo_report_event;
  assign capture_report_ready = capture_report_event;
  assign ask_ready = ask_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        input_state[index] <= INPUT_FREE;
        input_descriptor[index] <= '0;
      end
      for (int index = 0; index < 3; index++) begin
        echo_state[index] <= ECHO_FREE;
        echo_descriptor[index] <= '0;
      end
      capture_granted <= 1'b0;
      capture_offered <= 1'b0;
      capture_buffer <= 1'b0;
      processing <= 1'b0;
      process_input_index <= 1'b0;
      process_echo_index <= 2'd0;
      newest_valid <= 1'b0;
      newest_index <= 2'd0;
      replay_valid <= 1'b0;
      replay_index <= 2'd0;
      replay_answer_pending <= 1'b0;
      replay_answer <= '0;
      adc_reset_seen <= 1'b0;
      grant_rst_n <= 1'b0;
      process_start <= 1'b0;
      frame_captured <= 1'b0;
      frame_processed <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if (adc_in_reset) adc_reset_seen <= 1'b1;
      else if (adc_reset_end_event || sdram_reset_event) adc_reset_seen <= 1'b0;
      grant_rst_n <= !sdram_in_reset;
      process_start <= 1'b0;
      frame_captured <= 1'b0;
      frame_processed <= 1'b0;
      protocol_error <= 1'b0;

      if (grant_valid && grant_ready) capture_offered <= 1'b0;
      if (replay_grant_valid && replay_grant_ready) replay_answer_pending <= 1'b0;

      // The adc reset voids the grant crossing, so nothing is offered while it lasts
      if (adc_in_reset) capture_offered <= 1'b0;

      // The SDRAM contents are not trusted after an sdram reset, and its crossings were
      // reset with it, so the table is cleared and held clear while the reset is seen.
      if (sdram_reset_event) begin
        for (int index = 0; index < 2; index++) input_state[index] <= INPUT_FREE;
        for (int index = 0; index < 3; index++) echo_state[index] <= ECHO_FREE;
        capture_granted <= 1'b0;
        capture_offered <= 1'b0;
        processing <= 1'b0;
        newest_valid <= 1'b0;
        replay_valid <= 1'b0;
        replay_answer_pending <= 1'b0;
      end

      // A capture grant still open when the adc reset ends was lost with the crossing
      if (adc_reset_end_event && capture_granted) begin
        input_state[capture_buffer] <= INPUT_FREE;
        capture_granted <= 1'b0;
        capture_offered <= 1'b0;
      end

      // Echo END written
      if (echo_report_event) begin
        if (processing && echo_report_known && echo_report_index == process_echo_index) begin
          echo_state[process_echo_index] <= ECHO_COMPLETE;
          input_state[process_input_index] <= INPUT_FREE;
          processing <= 1'b0;
          newest_valid <= 1'b1;
          newest_index <= process_echo_index;
          if (newest_valid && !(replay_valid && replay_index == newest_index)) begin
            echo_state[newest_index] <= ECHO_FREE;
          end
          frame_processed <= 1'b1;
        end else begin
          protocol_error <= 1'b1;
        end
      end

      // Capture END written
      if (capture_report_event) begin
        if (capture_granted && capture_report_buffer == {2'b0, capture_buffer}) begin
          capture_granted <= 1'b0;
          if (capture_report_data[0]) begin
            input_state[capture_buffer] <= INPUT_FREE;
          end else begin
            input_state[capture_buffer] <= INPUT_CAPTURED;
            input_descriptor[capture_buffer] <= {capture_report_data[63:48], frame_counter,
                                                 capture_report_data[31:0]};
            frame_captured <= 1'b1;
          end
        end else begin
          protocol_error <= 1'b1;
        end
      end

      // Replay ask: release the echo held so far and grant the newest
      if (ask_event) begin
        if (replay_valid && !(newest_valid && newest_index == replay_index)) begin
          echo_state[replay_index] <= ECHO_FREE;
        end
        replay_answer_pending <= 1'b1;
        if (replay_enable && newest_valid) begin
          replay_valid <= 1'b1;
          replay_index <= newest_index;
          replay_answer <= {1'b1, echo_descriptor[newest_index][23:16],
                            echo_descriptor[newest_index][15:4],
                            echo_descriptor[newest_index][47:32], 3'(newest_index + 2'd2)};
        end else begin
          replay_valid <= 1'b0;
          replay_answer <= '0;
        end
      end

      // Oldest captured frame into a free echo buffer
      if (start_event) begin
        input_state[oldest_captured] <= INPUT_PROCESSING;
        echo_state[free_echo_index] <= ECHO_WRITING;
        echo_descriptor[free_echo_index] <= {input_descriptor[oldest_captured][63:4],
                                             3'(free_echo_index + 2'd2), 1'b0};
        processing <= 1'b1;
        process_input_index <= oldest_captured;
        process_echo_index <= free_echo_index;
        process_start <= 1'b1;
      end

      if (offer_event) begin
        input_state[free_input_index] <= INPUT_CAPTURE;
        capture_granted <= 1'b1;
        capture_offered <= 1'b1;
        capture_buffer <= free_input_index;
      end
    end
  end

  // Frame numbers survive every reset but the board reset and a loss of PLL_SYS lock
  always_ff @(posedge clk or negedge board_rst_n) begin
    if (!board_rst_n) frame_counter <= '0;
    else if (capture_report_event && capture_granted && !capture_report_data[0] &&
             capture_report_buffer == {2'b0, capture_buffer}) begin
      frame_counter <= frame_counter + 1'b1;
    end
  end

  assign grant_valid = capture_offered && !adc_in_reset && !adc_reset_seen && !sdram_in_reset;
  assign grant_buffer = {2'b0, capture_buffer};

  assign process_abort = sdram_in_reset;
  assign process_input = {2'b0, process_input_index};
  assign process_echo = 3'(process_echo_index + 2'd2);
  assign process_descriptor = echo_descriptor[process_echo_index];

  assign replay_grant_valid = replay_answer_pending && !sdram_in_reset;
  assign replay_grant_data = replay_answer;

  assign processing_busy = processing;
  assign sequencer_idle = !processing && bridge_idle;

endmodule
