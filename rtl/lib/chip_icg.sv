// Latch-based clock gate, chip binding
module chip_icg (
  input  logic clk_in,
  input  logic enable,
  output logic clk_out,
  output logic clk_en
);

  logic enable_latched;

  always_latch begin
    if (!clk_in) enable_latched = enable;
  end

  assign clk_out = clk_in & enable_latched;
  assign clk_en = 1'b1;

endmodule
