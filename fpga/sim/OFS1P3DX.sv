`timescale 1ns / 1ps
// ECP5 OFS1P3DX output register in the I/O logic, model
//
// From the ECP5 and ECP5-5G Family Data Sheet, section "Programmable I/O
// Cells", input and output register blocks in their SDR mode: D is taken at the rising edge of SCLK when SP is
// high, and CD clears Q asynchronously.
module OFS1P3DX (input CD, D, SP, SCLK, output reg Q);
  parameter GSR = "ENABLED";

  initial Q = 1'b0;

  always @(posedge SCLK or posedge CD) begin
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;
  end

endmodule
