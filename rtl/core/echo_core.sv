// Echo core: kinematics, scheduler, eight lanes on the delay memory, combiner.
// The kinematics engine runs on half the core clock, and each lane, with its
// read side of the delay memory, and the combiner have their own clock gate,
// open only while they have work.
module echo_core
  import echo_core_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             frame_start,
  input  logic [5:0]       gain_shift,
  input  logic [23:0]      rate_ratio,
  input  logic [7:0]       object_enable,
  input  logic [47:0]      t0,
  input  logic [8*56-1:0]  r0,
  input  logic [8*32-1:0]  v,
  input  logic [8*40-1:0]  theta0,
  input  logic [8*32-1:0]  f,

  input  logic             table_write,
  input  logic             table_read,
  input  logic [14:0]      table_address,
  input  logic [35:0]      table_write_data,
  output logic [35:0]      table_read_data,

  input  logic             chirp_valid,
  output logic             chirp_ready,
  input  logic [47:0]      chirp_timestamp,
  input  logic [11:0]      chirp_samples,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [27:0]      in_sample,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [27:0]      out_sample,
  output logic             out_last,
  output logic             saturated,
  output logic             busy
);

  // Frame settings
  logic [5:0]      frame_gain_shift;
  logic [23:0]     frame_rate_ratio;
  logic [7:0]      frame_object_enable;
  logic [47:0]     frame_t0;
  logic [8*56-1:0] frame_r0;
  logic [8*32-1:0] frame_v;
  logic [8*40-1:0] frame_theta0;
  logic [8*32-1:0] frame_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_gain_shift <= 6'd17;
      frame_rate_ratio <= '0;
      frame_object_enable <= '0;
      frame_t0 <= '0;
      frame_r0 <= '0;
      frame_v <= '0;
      frame_theta0 <= '0;
      frame_f <= '0;
    end else if (frame_start) begin
      frame_gain_shift <= gain_shift;
      frame_rate_ratio <= rate_ratio;
      frame_object_enable <= object_enable;
      frame_t0 <= t0;
      frame_r0 <= r0;
      frame_v <= v;
      frame_theta0 <= theta0;
      frame_f <= f;
    end
  end

  // Kinematics
  logic              kinematics_start;
  logic [47:0]       kinematics_timestamp;
  logic              kinematics_busy;
  logic              kinematics_done;
  logic              param_write;
  logic [6:0]        param_scatterer;
  scatterer_params_t param_data;

  kinematics_unit kinematics (
    .clk              (clk),
    .rst_n            (rst_n),
    .t0               (frame_t0),
    .rate_ratio       (frame_rate_ratio),
    .object_enable    (frame_object_enable),
    .r0               (frame_r0),
    .v                (frame_v),
    .theta0           (frame_theta0),
    .f                (frame_f),
    .table_write      (table_write),
    .table_read       (table_read),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .start            (kinematics_start),
    .timestamp        (kinematics_timestamp),
    .busy             (kinematics_busy),
    .done             (kinematics_done),
    .param_write      (param_write),
    .param_scatterer  (param_scatterer),
    .param_data       (param_data)
  );

  // Scheduler
  logic                  lane_issue;
  logic [3:0]            lane_slot;
  logic                  lane_last;
  logic [RING_BITS-1:0]  lane_position;
  logic [COUNT_BITS-1:0] lane_sample_index;
  logic [COUNT_BITS-1:0] lane_samples;
  logic [LANES-1:0]      lane_load;
  scatterer_params_t     lane_load_params;
  logic [LANES-1:0]      lane_active;
  logic [LANES-1:0]      lane_active_next;
  logic                  delay_write_enable;
  logic [RING_BITS-1:0]  delay_write_address;
  logic [SAMPLE_BITS-1:0] delay_write_data;
  logic                  combined_valid;
  logic                  combined_last;
  logic [SAMPLE_BITS-1:0] combined_sample;
  logic                  scheduler_busy;

  scatterer_scheduler scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .chirp_valid          (chirp_valid),
    .chirp_ready          (chirp_ready),
    .chirp_timestamp      (chirp_timestamp),
    .chirp_samples        (chirp_samples),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_sample            (in_sample),
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_sample           (out_sample),
    .out_last             (out_last),
    .busy                 (scheduler_busy),
    .kinematics_start     (kinematics_start),
    .kinematics_timestamp (kinematics_timestamp),
    .kinematics_done      (kinematics_done),
    .param_write          (param_write),
    .param_scatterer      (param_scatterer),
    .param_data           (param_data),
    .lane_issue           (lane_issue),
    .lane_slot            (lane_slot),
    .lane_last            (lane_last),
    .lane_position        (lane_position),
    .lane_sample_index    (lane_sample_index),
    .lane_samples         (lane_samples),
    .lane_load            (lane_load),
    .lane_load_params     (lane_load_params),
    .lane_active          (lane_active),
    .lane_active_next     (lane_active_next),
    .delay_write_enable   (delay_write_enable),
    .delay_write_address  (delay_write_address),
    .delay_write_data     (delay_write_data),
    .combined_valid       (combined_valid),
    .combined_last        (combined_last),
    .combined_sample      (combined_sample)
  );

  assign busy = scheduler_busy || kinematics_busy;

  // Lane clocks. Each gate enable is a register of its own, which holds
  // exactly lane_active && frame_object_enable, so in the FPGA binding the
  // clock enable of a whole lane leaves from a flip-flop that can sit among
  // the lane's registers.
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_clk_en;
  logic [LANES-1:0] lane_gate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) lane_gate <= '0;
    else lane_gate <= lane_active_next & (frame_start ? object_enable : frame_object_enable);
  end

  // Delay memory and lanes
  logic [LANES-1:0][RING_BITS-1:0]            read_address;
  logic [LANES-1:0][3:0][SAMPLE_BITS-1:0]     read_data;
  logic [LANES-1:0]                           sum_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]                           sum_last;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][LANE_SUM_BITS-1:0]        sum_i;
  logic [LANES-1:0][LANE_SUM_BITS-1:0]        sum_q;

  chip_delay_memory #(
    .LANES (LANES),
    .DEPTH (RING_DEPTH),
    .WIDTH (SAMPLE_BITS)
  ) delay_memory (
    .clk           (clk),
    .write_enable  (delay_write_enable),
    .write_address (delay_write_address),
    .write_data    (delay_write_data),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_clk      (lane_clk),
    .read_clk_en   (lane_clk_en)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    chip_icg gate (
      .clk_in  (clk),
      .enable  (lane_gate[lane]),
      .clk_out (lane_clk[lane]),
      .clk_en  (lane_clk_en[lane])
    );

    echo_lane lane_unit (
      .clk          (lane_clk[lane]),
      .clk_en       (lane_clk_en[lane]),
      .rst_n        (rst_n),
      .issue        (lane_issue),
      .slot         (lane_slot),
      .last         (lane_last),
      .position     (lane_position),
      .sample_index (lane_sample_index),
      .samples      (lane_samples),
      .load         (lane_load[lane]),
      .load_params  (lane_load_params),
      .read_address (read_address[lane]),
      .read_data    (read_data[lane]),
      .sum_valid    (sum_valid[lane]),
      .sum_last     (sum_last[lane]),
      .sum_i        (sum_i[lane]),
      .sum_q        (sum_q[lane])
    );
  end

  // Round tracker
  // A lane sum leaves LANE_LATENCY cycles after the last slot of its round is
  // issued. The combiner takes its timing from here and reads a gated lane,
  // whose object is disabled and whose weights are therefore zero, as zero.
  localparam int LANE_LATENCY = 11;

  logic [LANE_LATENCY-1:0]             sum_due;
  logic [LANE_LATENCY-1:0]             sum_due_last;
  logic [LANES-1:0][LANE_SUM_BITS-1:0] enabled_sum_i;
  logic [LANES-1:0][LANE_SUM_BITS-1:0] enabled_sum_q;

`ifndef SYNTHESIS
  // The check waits for a first reset, because before it the lanes and the
  // tracker hold whatever values the simulator started them with
  /* verilator lint_off PROCASSINIT */
  bit round_check_armed = 1'b0;
  /* verilator lint_on PROCASSINIT */
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_due <= '0;
      sum_due_last <= '0;
`ifndef SYNTHESIS
      round_check_armed <= 1'b1;
`endif
    end else begin
      sum_due <= {sum_due[LANE_LATENCY-2:0], lane_issue && lane_slot == 4'd15};
      sum_due_last <= {sum_due_last[LANE_LATENCY-2:0], lane_issue && lane_slot == 4'd15 && lane_last};
`ifndef SYNTHESIS
      if (round_check_armed && sum_valid != (sum_due[LANE_LATENCY-1] ? frame_object_enable : '0))
        $error("%m: lane sums %b where the round tracker expects %b", sum_valid,
               sum_due[LANE_LATENCY-1] ? frame_object_enable : '0);
`endif
    end
  end

`ifndef SYNTHESIS
  // Armed by the first reset, like the round tracker's check
  always_ff @(posedge clk) begin
    if (round_check_armed && lane_gate != (lane_active & frame_object_enable))
      $error("%m: lane gate %b where the lanes' activity gives %b", lane_gate,
             lane_active & frame_object_enable);
  end
`endif

  for (genvar lane = 0; lane < LANES; lane++) begin : enabled_sums
    assign enabled_sum_i[lane] = frame_object_enable[lane] ? sum_i[lane] : '0;
    assign enabled_sum_q[lane] = frame_object_enable[lane] ? sum_q[lane] : '0;
  end

  // Combiner, gated between lane sums
  logic combiner_clk;
  logic combiner_clk_en;
  logic combiner_busy;

  chip_icg combiner_gate (
    .clk_in  (clk),
    .enable  (sum_due[LANE_LATENCY-1] || combiner_busy),
    .clk_out (combiner_clk),
    .clk_en  (combiner_clk_en)
  );

  echo_combiner combiner (
    .clk        (combiner_clk),
    .clk_en     (combiner_clk_en),
    .rst_n      (rst_n),
    .gain_shift (frame_gain_shift),
    .sum_valid  (sum_due[LANE_LATENCY-1]),
    .sum_last   (sum_due_last[LANE_LATENCY-1]),
    .sum_i      (enabled_sum_i),
    .sum_q      (enabled_sum_q),
    .out_valid  (combined_valid),
    .out_last   (combined_last),
    .out_sample (combined_sample),
    .saturated  (saturated),
    .busy       (combiner_busy)
  );

endmodule
