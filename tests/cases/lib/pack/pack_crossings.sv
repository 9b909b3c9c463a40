// Pack test top: synchronizer, clock gate, divider and the crossing units
module pack_crossings (
  input  logic        clk,
  input  logic        other_clk,
  input  logic        rst_n,
  input  logic        other_rst_n,
  input  logic [65:0] data,
  input  logic [3:0]  control,
  output logic [65:0] result,
  output logic [7:0]  status
);
  logic gated_clk, gated_en, divided_clk, divided_en, strobe;
  logic [3:0] synchronized;
  logic [7:0] gated_count, divided_count;

  chip_sync #(.WIDTH(4)) sync (.clk, .rst_n, .d(control), .q(synchronized));
  chip_icg gate (.clk_in(clk), .enable(synchronized[0]), .clk_out(gated_clk), .clk_en(gated_en));
  chip_clock_divider #(.RATIO(2)) divider (
    .clk_in(clk), .rst_n, .clk_out(divided_clk), .clk_en(divided_en), .strobe);

  always_ff @(posedge gated_clk) if (gated_en) gated_count <= gated_count + 1'b1;
  always_ff @(posedge divided_clk) if (divided_en) divided_count <= divided_count + 1'b1;

  cdc_fifo #(.WIDTH(66), .ADDRESS_BITS(9)) fifo (
    .write_clk(clk), .write_rst_n(rst_n), .write_valid(control[1]), .write_data(data),
    .write_ready(status[0]), .write_free(),
    .read_clk(other_clk), .read_rst_n(other_rst_n), .read_enable(control[2]), .read_valid(status[1]),
    .read_data(result), .read_level());
  cdc_handshake #(.WIDTH(8)) handshake (
    .source_clk(clk), .source_rst_n(rst_n), .source_valid(control[3]), .source_data(gated_count),
    .source_ready(status[2]), .destination_clk(other_clk), .destination_rst_n(other_rst_n),
    .destination_ready(1'b1), .destination_valid(status[3]), .destination_data());
  pulse_sync pulse (
    .source_clk(clk), .source_rst_n(rst_n), .source_pulse(strobe), .destination_clk(other_clk),
    .destination_rst_n(other_rst_n), .destination_pulse(status[4]));

  assign status[7:5] = {divided_count[7], gated_count[7], synchronized[3]};
endmodule
