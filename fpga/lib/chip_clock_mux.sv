// Glitch-free clock mux, FPGA binding on a DCSC
module chip_clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  DCSC #(.DCSMODE("NEG")) mux (
    .CLK1(clk_1),
    .CLK0(clk_0),
    .SEL1(select),
    .SEL0(select),
    .MODESEL(1'b0),
    .DCSOUT(clk_out)
  );

endmodule
