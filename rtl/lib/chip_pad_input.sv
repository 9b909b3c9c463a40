// Input pad with its register in the I/O cell, chip binding
module chip_pad_input #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) q <= pad;

endmodule
