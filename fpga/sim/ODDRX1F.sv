`timescale 1ns / 1ps
// ECP5 ODDRX1F DDR output register, behavioural model
//
// From the ECP5 and ECP5-5G High-Speed I/O Interface technical note, section
// "Generic DDR Output (GDDRX1_TX.SCLK)": D0 and D1 are taken at the rising
// edge of SCLK, D0 is driven during the following high phase and D1 during
// the low phase after it. RST clears the output asynchronously.
module ODDRX1F (
  input SCLK, RST, D0, D1,
  output Q
);
  parameter GSR = "ENABLED";

  reg out = 1'b0;
  reg fall_data = 1'b0;

  always @(posedge SCLK or negedge SCLK or posedge RST) begin
    if (RST) begin
      out <= 1'b0;
      fall_data <= 1'b0;
    end else if (SCLK) begin
      out <= D0;
      fall_data <= D1;
    end else begin
      out <= fall_data;
    end
  end

  assign Q = out;

endmodule
