`timescale 1ns / 1ps
// ECP5 OB output buffer, model (ECP5 and ECP5-5G sysI/O Usage Guide, "sysI/O Buffer")
module OB (input I, output O);
  assign O = I;
endmodule
