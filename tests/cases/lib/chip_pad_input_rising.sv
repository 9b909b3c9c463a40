// Planted fault: the falling-edge input pad samples on the rising edge
module chip_pad_input #(
  parameter int WIDTH = 1,
  parameter bit FALLING_EDGE = 1'b0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : pin
    logic buffered;

    IB buffer (.I(pad[i]), .O(buffered));

    // The nextpnr packer gives the I/O cell's input register the plain clock only, so a
    // falling-edge capture is a slice flip-flop on the inverted clock
    if (FALLING_EDGE) begin : falling
      always_ff @(posedge clk) q[i] <= buffered;
    end else begin : rising
      (* syn_useioff *) IFS1P3DX register (
        .CD(1'b0), .D(buffered), .SP(1'b1), .SCLK(clk), .Q(q[i]));
    end
  end

endmodule
