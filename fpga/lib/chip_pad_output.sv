// Output pad with its register in the I/O cell, FPGA binding
module chip_pad_output #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

  for (genvar i = 0; i < WIDTH; i++) begin : pin
    logic registered;

    if (RESET_VALUE[i]) begin : set
      (* syn_useioff *) OFS1P3BX register (
        .PD(!rst_n), .D(d[i]), .SP(1'b1), .SCLK(clk), .Q(registered));
    end else begin : clear
      (* syn_useioff *) OFS1P3DX register (
        .CD(!rst_n), .D(d[i]), .SP(1'b1), .SCLK(clk), .Q(registered));
    end

    OB buffer (.I(registered), .O(pad[i]));
  end

endmodule
