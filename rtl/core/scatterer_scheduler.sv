// Chirp flow through the echo core.
// Each accepted chirp is evaluated by the kinematics engine into the free half
// of the parameter memory, copied into the lane rings over eight turns of the
// rings, and then processed as one 16-cycle round per output sample. Input
// samples are written into the delay memory a few positions ahead of the round
// being read, and echo samples wait in a small queue whose space is reserved
// before a round starts.
module scatterer_scheduler
  import echo_core_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   chirp_valid,
  output logic                   chirp_ready,
  input  logic [47:0]            chirp_timestamp,
  input  logic [COUNT_BITS-1:0]  chirp_samples,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [SAMPLE_BITS-1:0] in_sample,

  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [SAMPLE_BITS-1:0] out_sample,
  output logic                   out_last,
  output logic                   busy,

  output logic                   kinematics_start,
  output logic [47:0]            kinematics_timestamp,
  input  logic                   kinematics_done,
  input  logic                   param_write,
  input  logic [6:0]             param_scatterer,
  input  scatterer_params_t      param_data,

  output logic                   lane_issue,
  output logic [3:0]             lane_slot,
  output logic                   lane_last,
  output logic [RING_BITS-1:0]   lane_position,
  output logic [COUNT_BITS-1:0]  lane_sample_index,
  output logic [COUNT_BITS-1:0]  lane_samples,
  output logic [LANES-1:0]       lane_load,
  output scatterer_params_t      lane_load_params,
  output logic [LANES-1:0]       lane_active,
  output logic [LANES-1:0]       lane_active_next,

  output logic                   delay_write_enable,
  output logic [RING_BITS-1:0]   delay_write_address,
  output logic [SAMPLE_BITS-1:0] delay_write_data,

  input  logic                   combined_valid,
  input  logic                   combined_last,
  input  logic [SAMPLE_BITS-1:0] combined_sample
);

  localparam int OUT_DEPTH = 8;
  localparam int INPUT_QUEUE_DEPTH = 4;

  typedef enum logic [1:0] {
    LANES_IDLE,
    LANES_LOADING,
    LANES_RUNNING
  } lane_state_t;

  // Parameter memory halves
  logic                  write_half;
  logic                  read_half;
  logic [1:0]            half_full;
  logic [COUNT_BITS-1:0] half_samples [2];
  logic                  kinematics_running;
  logic [6:0]            load_count;
  lane_state_t           lane_state;

  chip_sram_2p #(
    .WIDTH (PARAMS_BITS),
    .DEPTH (256)
  ) parameter_memory (
    .clk           (clk),
    .write_enable  (param_write),
    .write_address ({write_half, param_scatterer}),
    .write_data    (param_data),
    .read_enable   (lane_state == LANES_LOADING),
    .read_address  ({read_half, load_count}),
    .read_data     (lane_load_params)
  );

  // Chirp acceptance
  logic [COUNT_BITS-1:0] input_queue [INPUT_QUEUE_DEPTH];
  logic [2:0]            input_queue_count;
  logic [2:0]            outstanding;
  logic                  chirp_accept;

  // The ready flag rises one cycle after reset, so no chirp is taken while
  // the core is held.
  logic out_of_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) out_of_reset <= 1'b0;
    else out_of_reset <= 1'b1;
  end

  assign chirp_ready = out_of_reset && !kinematics_running && !half_full[write_half] &&
                       input_queue_count != 3'(INPUT_QUEUE_DEPTH) && outstanding != 3'd7;
  assign chirp_accept = chirp_valid && chirp_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kinematics_start <= 1'b0;
      kinematics_running <= 1'b0;
      write_half <= 1'b0;
    end else begin
      kinematics_start <= chirp_accept;
      if (chirp_accept) kinematics_running <= 1'b1;
      if (kinematics_done) begin
        kinematics_running <= 1'b0;
        write_half <= !write_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (chirp_accept) begin
      kinematics_timestamp <= chirp_timestamp;
      half_samples[write_half] <= chirp_samples;
    end
  end

  // Round and load decisions for the next bus cycle
  logic [3:0]            next_slot;
  logic [RING_BITS-1:0]  next_position;
  logic [RING_BITS-1:0]  write_position;
  logic [COUNT_BITS-1:0] run_samples;
  logic [COUNT_BITS-1:0] run_index;
  logic [3:0]            reserved;
  logic [RING_BITS-1:0]  ahead_of_next;
  logic [RING_BITS-1:0]  ahead_of_reading;
  logic                  data_ready;
  logic                  round_start;
  logic                  reading;
  logic                  write_safe;
  logic                  load_begin;
  logic                  out_pop;

  assign next_slot = lane_slot + 4'd1;
  assign ahead_of_next = write_position - next_position;
  assign data_ready = (ahead_of_next >= 11'd2) ||
                      (run_samples - run_index == 12'd1 && ahead_of_next >= 11'd1);
  assign round_start = next_slot == 4'd0 && lane_state == LANES_RUNNING && data_ready &&
                       reserved != 4'(OUT_DEPTH);
  assign reading = round_start || (next_slot != 4'd0 && lane_issue);
  assign ahead_of_reading = write_position - (round_start ? next_position : lane_position);
  assign load_begin = next_slot == 4'd15 && lane_state == LANES_IDLE && half_full[read_half];

  // A write may share a cycle with the reads of round R only at positions R+2
  // to R+5, the four words that no delay reads. Outside rounds it may run up
  // to five positions ahead of the next round, so the oldest word a round can
  // still need is never overwritten.
  assign write_safe = reading ? (ahead_of_reading >= 11'd2 && ahead_of_reading <= 11'd5)
                              : (ahead_of_next <= 11'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_state <= LANES_IDLE;
      lane_slot <= '0;
      lane_issue <= 1'b0;
      lane_load <= '0;
      load_count <= '0;
      read_half <= 1'b0;
      half_full <= '0;
      next_position <= '0;
      run_samples <= '0;
      run_index <= '0;
    end else begin
      lane_slot <= next_slot;
      lane_load <= '0;

      if (kinematics_done) half_full[write_half] <= 1'b1;

      case (lane_state)
        LANES_IDLE: if (load_begin) lane_state <= LANES_LOADING;
        LANES_LOADING: begin
          lane_load <= LANES'(1) << load_count[6:4];
          load_count <= load_count + 7'd1;
          if (load_count == 7'd127) begin
            lane_state <= LANES_RUNNING;
            half_full[read_half] <= 1'b0;
            read_half <= !read_half;
            run_samples <= half_samples[read_half];
            run_index <= '0;
          end
        end
        default: begin
          if (round_start) begin
            run_index <= run_index + 12'd1;
            next_position <= next_position + 11'd1;
            if (run_index + 12'd1 == run_samples) lane_state <= LANES_IDLE;
          end
        end
      endcase

      if (next_slot == 4'd0) lane_issue <= round_start;
    end
  end

  // Lane clock enables, decided a round at a time, so a gated lane's ring
  // always stops on a round boundary and keeps its slot order. A lane runs
  // in a round in which it is issued or loaded and in the round after, which
  // empties its pipeline.
  logic [LANES-1:0] lane_work;
  logic [LANES-1:0] lane_work_before;
  logic [LANES-1:0] round_work;

  assign round_work = {LANES{round_start}} |
                      ((lane_state == LANES_LOADING) ? LANES'(1) << load_count[6:4] : '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_work <= '0;
      lane_work_before <= '0;
    end else if (next_slot == 4'd0) begin
      lane_work <= round_work;
      lane_work_before <= lane_work;
    end
  end

  // The enables of the next cycle, so the core can take its gate enables
  // straight from registers
  assign lane_active = lane_work | lane_work_before;
  assign lane_active_next = (next_slot == 4'd0) ? (round_work | lane_work) : lane_active;

  // Between rounds the lanes read far from the write position, because the
  // delay memory is read in every cycle and must never read a word as it is
  // written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_position <= 11'd1024;
    else if (next_slot == 4'd0) lane_position <= round_start ? next_position : write_position + 11'd1024;
  end

  always_ff @(posedge clk) begin
    if (round_start) begin
      lane_sample_index <= run_index;
      lane_samples <= run_samples;
      lane_last <= run_index + 12'd1 == run_samples;
    end
  end

  // Input samples
  logic                  input_active;
  logic [COUNT_BITS-1:0] input_remaining;
  logic                  input_write;

  assign in_ready = input_active && write_safe;
  assign input_write = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_queue_count <= '0;
      input_active <= 1'b0;
      input_remaining <= '0;
      write_position <= '0;
    end else begin
      if (input_write) begin
        write_position <= write_position + 11'd1;
        input_remaining <= input_remaining - 12'd1;
        if (input_remaining == 12'd1) input_active <= 1'b0;
      end

      if (!input_active && input_queue_count != 3'd0) begin
        input_active <= 1'b1;
        input_remaining <= input_queue[0];
        input_queue_count <= input_queue_count - 3'd1 + 3'(chirp_accept);
      end else begin
        input_queue_count <= input_queue_count + 3'(chirp_accept);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!input_active && input_queue_count != 3'd0) begin
      for (int entry = 0; entry < INPUT_QUEUE_DEPTH - 1; entry++)
        input_queue[entry] <= input_queue[entry + 1];
      if (chirp_accept) input_queue[2'(input_queue_count - 3'd1)] <= chirp_samples;
    end else if (chirp_accept) begin
      input_queue[input_queue_count[1:0]] <= chirp_samples;
    end
  end

  // The write reaches the delay memory in the same cycle as the reads of the
  // round item decided with it.
  logic [2:0]                   write_pipe_enable;
  logic [RING_BITS-1:0]         write_pipe_address [3];
  logic [SAMPLE_BITS-1:0]       write_pipe_data [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) write_pipe_enable <= '0;
    else write_pipe_enable <= {write_pipe_enable[1:0], input_write};
  end

  always_ff @(posedge clk) begin
    write_pipe_address[0] <= write_position;
    write_pipe_data[0] <= in_sample;
    for (int stage = 1; stage < 3; stage++) begin
      write_pipe_address[stage] <= write_pipe_address[stage - 1];
      write_pipe_data[stage] <= write_pipe_data[stage - 1];
    end
  end

  assign delay_write_enable = write_pipe_enable[2];
  assign delay_write_address = write_pipe_address[2];
  assign delay_write_data = write_pipe_data[2];

  // Echo queue
  logic [SAMPLE_BITS:0]  out_queue [OUT_DEPTH];
  logic [2:0]            out_read;
  logic [2:0]            out_write;
  logic [3:0]            out_count;

  logic queue_last;

  assign out_valid = out_count != 4'd0;
  assign {queue_last, out_sample} = out_queue[out_read];
  assign out_last = out_valid && queue_last;
  assign out_pop = out_valid && out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_read <= '0;
      out_write <= '0;
      out_count <= '0;
      reserved <= '0;
      outstanding <= '0;
    end else begin
      if (combined_valid) out_write <= out_write + 3'd1;
      if (out_pop) out_read <= out_read + 3'd1;
      out_count <= out_count + 4'(combined_valid) - 4'(out_pop);
      reserved <= reserved + 4'(round_start) - 4'(out_pop);
      outstanding <= outstanding + 3'(chirp_accept) - 3'(out_pop && out_last);
    end
  end

  always_ff @(posedge clk) begin
    if (combined_valid) out_queue[out_write] <= {combined_last, combined_sample};
  end

  assign busy = outstanding != 3'd0 || kinematics_running;

endmodule
