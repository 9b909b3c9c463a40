// DDR output register, FPGA binding on ODDRX1F
module chip_ddr_out #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d_rise,
  input  logic [WIDTH-1:0] d_fall,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : bit_register
    ODDRX1F #(.GSR("DISABLED")) ddr (
      .SCLK(clk), .RST(!rst_n), .D0(d_rise[i]), .D1(d_fall[i]), .Q(q[i]));
  end

endmodule
