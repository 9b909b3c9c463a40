`timescale 1ns / 1ps
// ECP5 IB input buffer, model (ECP5 and ECP5-5G sysI/O Usage Guide, "sysI/O Buffer")
module IB (input I, output O);
  assign O = I;
endmodule
