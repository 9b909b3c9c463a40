// Out-of-context top: dac_output with the replay FIFO, every port behind a register
module dac_side_ooc (
  input  logic        sdram_clk,
  input  logic        sdram_rst_n,
  input  logic        clk,
  input  logic        clk_90,
  input  logic        rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        write_valid,
  input  logic [65:0] write_data,
  output logic        write_ready,
  output logic [9:0]  write_free,

  input  logic        chirp_trigger,
  input  logic        replay_enable,
  input  logic [23:0] frame_gap,
  input  logic [15:0] replay_latency,
  input  logic        fifo_in_reset,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [35:0] request_data,
  output logic        dac_clk,
  output logic [13:0] dac_data,
  output logic [15:0] replay_frame,
  output logic        frame_replayed,
  output logic        skipped_chirp,
  output logic        stream_underrun
);

  // Write side, sdram clock
  logic        write_valid_q, write_ready_d;
  logic [65:0] write_data_q;
  logic [9:0]  write_free_d;

  always_ff @(posedge sdram_clk) begin
    write_valid_q <= write_valid;
    write_data_q <= write_data;
    write_ready <= write_ready_d;
    write_free <= write_free_d;
  end

  // Settings, core clock
  logic        replay_enable_q;
  logic [23:0] frame_gap_q;
  logic [15:0] replay_latency_q;

  always_ff @(posedge core_clk) begin
    replay_enable_q <= replay_enable;
    frame_gap_q <= frame_gap;
    replay_latency_q <= replay_latency;
  end

  // DAC side, dac clock
  logic        fifo_in_reset_q, request_ready_q, request_valid_d, frame_replayed_d;
  logic        skipped_chirp_d, stream_underrun_d, dac_clk_d;
  logic [35:0] request_data_d;
  logic [13:0] dac_data_d;
  logic [15:0] replay_frame_d;

  always_ff @(posedge clk) begin
    fifo_in_reset_q <= fifo_in_reset;
    request_ready_q <= request_ready;
    request_valid <= request_valid_d;
    request_data <= request_data_d;
    dac_data <= dac_data_d;
    replay_frame <= replay_frame_d;
    frame_replayed <= frame_replayed_d;
    skipped_chirp <= skipped_chirp_d;
    stream_underrun <= stream_underrun_d;
  end

  always_ff @(posedge clk_90) dac_clk <= dac_clk_d;

  logic        fifo_read_valid, fifo_read_enable;
  logic [65:0] fifo_read_data;

  cdc_fifo #(.WIDTH(66), .ADDRESS_BITS(9)) replay_fifo (
    .write_clk(sdram_clk), .write_rst_n(sdram_rst_n), .write_valid(write_valid_q),
    .write_data(write_data_q), .write_ready(write_ready_d), .write_free(write_free_d),
    .read_clk(clk), .read_rst_n(rst_n), .read_enable(fifo_read_enable),
    .read_valid(fifo_read_valid), .read_data(fifo_read_data), .read_level()
  );

  dac_output replay (
    .clk, .clk_90, .rst_n, .chirp_trigger, .core_clk, .core_rst_n,
    .replay_enable(replay_enable_q), .frame_gap(frame_gap_q), .replay_latency(replay_latency_q),
    .fifo_read_valid, .fifo_read_enable, .fifo_read_data, .fifo_in_reset(fifo_in_reset_q),
    .request_valid(request_valid_d), .request_ready(request_ready_q), .request_data(request_data_d),
    .dac_clk(dac_clk_d), .dac_data(dac_data_d), .replay_frame(replay_frame_d),
    .frame_replayed(frame_replayed_d), .skipped_chirp(skipped_chirp_d),
    .stream_underrun(stream_underrun_d)
  );

endmodule
