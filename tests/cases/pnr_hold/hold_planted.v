// Planted hold violation for the place-and-route summary: the launching register's clock
// reaches it through a LUT and fabric routing, so the data arrives at the capturing
// register, on the global clock, before that register's hold time has passed.
module hold_planted (
  input  wire clk,
  input  wire enable,
  input  wire d,
  output wire q
);

  wire late_clk = clk & enable;
  reg  launch;
  reg  capture;
  reg  held;

  always @(posedge late_clk) launch <= d;
  always @(posedge clk) capture <= launch;
  always @(posedge clk) held <= capture;

  assign q = held;

endmodule
