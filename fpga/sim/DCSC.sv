`timescale 1ns / 1ps
// ECP5 DCSC dynamic clock select, behavioural model
//
// From the ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide, section
// "Dynamic Clock Select (DCSC)". Only DCSMODE "NEG" (falling edge, latched
// low) with MODESEL low is modelled, and SEL0 chooses the clock (SEL1 is tied
// to the same signal by the binding). Each clock has an enable that changes
// only at that clock's falling edge and waits for the other enable to close,
// so the output is held low from the old clock's falling edge until the new
// clock rises after a whole low phase.
module DCSC (
  input CLK1, CLK0, SEL1, SEL0, MODESEL,
  output DCSOUT
);
  parameter DCSMODE = "POS";

  reg enable_0 = 1'b0;
  reg enable_1 = 1'b0;

  always @(negedge CLK0) enable_0 <= !SEL0 && !enable_1;
  always @(negedge CLK1) enable_1 <= SEL0 && !enable_0;

  assign DCSOUT = (CLK0 && enable_0) || (CLK1 && enable_1);

  initial begin
    if (DCSMODE != "NEG") $fatal(1, "%m: DCSMODE %s is not modelled", DCSMODE);
  end

  always @(MODESEL or SEL1 or SEL0)
    if (MODESEL !== 1'b0 || SEL1 !== SEL0)
      if ($time > 0) $warning("%m: only MODESEL low with SEL1 equal to SEL0 is modelled");

endmodule
