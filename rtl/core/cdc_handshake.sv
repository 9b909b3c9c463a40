// Request and acknowledge crossing for one word at a time.
//
// The source holds the word in a register and toggles its request. The
// destination sees the request through a chip_sync, offers the held word, and
// toggles its acknowledge when the word is taken, which frees the source once
// it has crossed back. The word is stable from well before the destination
// sees the request until after it has acknowledged. Reset works as in cdc_fifo.
module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  input  logic             destination_ready,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  // Joint reset
  logic both_rst_n;
  logic source_active;
  logic destination_active;

  assign both_rst_n = source_rst_n && destination_rst_n;

  chip_sync source_reset_sync (.clk(source_clk), .rst_n(both_rst_n), .d(1'b1), .q(source_active));
  chip_sync destination_reset_sync (
    .clk(destination_clk), .rst_n(both_rst_n), .d(1'b1), .q(destination_active));

  // Source side
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic [WIDTH-1:0] held_data;

  chip_sync acknowledge_sync (
    .clk(source_clk), .rst_n(source_active), .d(acknowledge), .q(acknowledge_seen));

  assign source_ready = source_active && request == acknowledge_seen;

  always_ff @(posedge source_clk or negedge source_active) begin
    if (!source_active) begin
      request <= 1'b0;
      held_data <= '0;
    end else if (source_valid && source_ready) begin
      request <= !request;
      held_data <= source_data;
    end
  end

  // Destination side
  logic request_seen;

  chip_sync request_sync (
    .clk(destination_clk), .rst_n(destination_active), .d(request), .q(request_seen));

  assign destination_valid = destination_active && request_seen != acknowledge;
  assign destination_data = held_data;

  always_ff @(posedge destination_clk or negedge destination_active) begin
    if (!destination_active) acknowledge <= 1'b0;
    else if (destination_valid && destination_ready) acknowledge <= !acknowledge;
  end

endmodule
