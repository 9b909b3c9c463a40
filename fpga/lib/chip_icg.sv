// Clock gate, FPGA binding: the clock runs free and the enable gates
module chip_icg (
  input  logic clk_in,
  input  logic enable,
  output logic clk_out,
  output logic clk_en
);

  assign clk_out = clk_in;
  assign clk_en = enable;

endmodule
