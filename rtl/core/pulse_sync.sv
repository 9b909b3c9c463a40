// Event pulse crossing through a toggle. Pulses must be at least three
// destination cycles apart, or they merge. Either reset clears the source side at
// once. The destination side is cleared at once only by its own reset, and takes the
// source's through a synchronizer, so that the pulse it hands on never falls between
// two of its own edges.
module pulse_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic destination_pulse
);

  // Joint reset
  logic both_rst_n;
  logic source_active;
  logic destination_active;

  assign both_rst_n = source_rst_n && destination_rst_n;

  chip_sync source_reset_sync (.clk(source_clk), .rst_n(both_rst_n), .d(1'b1), .q(source_active));
  // The source reset clears the toggle, which has three stages to pass, so the destination
  // side is in reset before the cleared toggle could raise a pulse
  chip_sync destination_reset_sync (
    .clk(destination_clk), .rst_n(destination_rst_n), .d(source_rst_n), .q(destination_active));

  logic toggle;
  logic toggle_seen;
  logic toggle_previous;

  always_ff @(posedge source_clk or negedge source_active) begin
    if (!source_active) toggle <= 1'b0;
    else if (source_pulse) toggle <= !toggle;
  end

  chip_sync #(.STAGES(3)) toggle_sync (
    .clk(destination_clk), .rst_n(destination_active), .d(toggle), .q(toggle_seen));

  always_ff @(posedge destination_clk or negedge destination_active) begin
    if (!destination_active) begin
      toggle_previous <= 1'b0;
      destination_pulse <= 1'b0;
    end else begin
      toggle_previous <= toggle_seen;
      destination_pulse <= toggle_seen != toggle_previous;
    end
  end

endmodule
