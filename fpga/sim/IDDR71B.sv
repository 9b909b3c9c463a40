`timescale 1ns / 1ps
// ECP5 IDDR71B 7:1 input gearing, behavioural model
//
// From the ECP5 and ECP5-5G High-Speed I/O Interface technical note, section
// "Receive Interface (GDDR71)": D is sampled at both edges of ECLK and seven
// bits are handed over at each rising edge of SCLK, which CLKDIVF makes from
// ECLK at a ratio of 3.5. Q6 is the earliest of the seven bits sampled before
// that SCLK edge, Q0 the latest. Word alignment is done by the CLKDIVF, whose
// ALIGNWD slips SCLK by one ECLK period, and the IDDR71B follows SCLK, so its
// own ALIGNWD input needs no further action here.
module IDDR71B (
  input D, SCLK, ECLK, RST, ALIGNWD,
  output Q6, Q5, Q4, Q3, Q2, Q1, Q0
);
  parameter GSR = "ENABLED";

  reg [6:0] samples = 7'd0;
  reg [6:0] word = 7'd0;

  always @(posedge ECLK or negedge ECLK) samples <= {samples[5:0], D};

  // SCLK is made from ECLK without a register, so it rises before the
  // samples of the same ECLK edge are updated
  always @(posedge SCLK or posedge RST) begin
    if (RST) word <= 7'd0;
    else word <= samples;
  end

  assign {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = word;

endmodule
