// Two unrelated clocks joined by each library crossing, for the crossing report's own check
module crossing_small (
  input  logic        clock_a,
  input  logic        clock_b,
  input  logic        reset_n,
  input  logic        load,
  input  logic [7:0]  value,
  output logic [7:0]  result,
  output logic        flag
);

  // Resets
  logic a_rst_n, b_rst_n;

  chip_sync a_release (.clk(clock_a), .rst_n(reset_n), .d(1'b1), .q(a_rst_n));
  chip_sync b_release (.clk(clock_b), .rst_n(reset_n), .d(1'b1), .q(b_rst_n));

  // Source registers
  logic [7:0] count;
  logic level;

  always_ff @(posedge clock_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      count <= '0;
      level <= 1'b0;
    end else if (load) begin
      count <= count + value;
      level <= !level;
    end
  end

  // Crossings
  logic [7:0] fifo_data, word;
  logic fifo_valid, word_valid, pulse, level_seen;

  cdc_fifo #(.WIDTH(8), .ADDRESS_BITS(4)) fifo (
    .write_clk(clock_a), .write_rst_n(a_rst_n), .write_valid(load), .write_data(count),
    .write_ready(), .write_free(),
    .read_clk(clock_b), .read_rst_n(b_rst_n), .read_enable(1'b1), .read_valid(fifo_valid),
    .read_data(fifo_data), .read_level()
  );

  cdc_handshake #(.WIDTH(8)) handshake (
    .source_clk(clock_a), .source_rst_n(a_rst_n), .source_valid(load), .source_data(count),
    .source_ready(),
    .destination_clk(clock_b), .destination_rst_n(b_rst_n), .destination_ready(1'b1),
    .destination_valid(word_valid), .destination_data(word)
  );

  pulse_sync event_crossing (
    .source_clk(clock_a), .source_rst_n(a_rst_n), .source_pulse(load),
    .destination_clk(clock_b), .destination_rst_n(b_rst_n), .destination_pulse(pulse)
  );

  chip_sync level_crossing (.clk(clock_b), .rst_n(b_rst_n), .d(level), .q(level_seen));

  // Destination registers
  logic [7:0] total, direct;

  always_ff @(posedge clock_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      total <= '0;
      direct <= '0;
    end else begin
      if (fifo_valid) total <= total + fifo_data;
      if (word_valid) total <= total ^ word;
`ifdef PLANT_DIRECT
      direct <= count;
`else
      direct <= fifo_data;
`endif
    end
  end

  assign result = total ^ direct;
  assign flag = pulse ^ level_seen;

endmodule
