// The same registers with the launching register on the global clock, which must pass
module hold_clean (
  input  wire clk,
  input  wire enable,
  input  wire d,
  output wire q
);

  wire late_clk = clk;
  reg  launch;
  reg  capture;
  reg  held;

  always @(posedge late_clk) launch <= d;
  always @(posedge clk) capture <= launch;
  always @(posedge clk) held <= capture;

  assign q = held;

endmodule
