// Input pad with its register in the I/O cell, FPGA binding
module chip_pad_input #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : pin
    logic buffered;

    IB buffer (.I(pad[i]), .O(buffered));

    (* syn_useioff *) IFS1P3DX register (
      .CD(1'b0), .D(buffered), .SP(1'b1), .SCLK(clk), .Q(q[i]));
  end

endmodule
