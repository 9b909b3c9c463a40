`timescale 1ns / 1ps
// ECP5 BB bidirectional buffer, model (ECP5 and ECP5-5G sysI/O Usage Guide,
// "sysI/O Buffer"): T high puts the pin in high impedance, O follows the pin
module BB (input I, T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
