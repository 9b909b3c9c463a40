`timescale 1ns / 1ps
// ECP5 CLKDIVF clock divider, behavioural model
//
// From the ECP5 and ECP5-5G High-Speed I/O Interface technical note, sections
// "CLKDIV" and "Receive Interface (GDDR71)". DIV "3.5" gives one CDIVX period
// for every seven CLKI edges, high for four half periods and low for three,
// and DIV "2.0" one for every four edges, high for two. ALIGNWD slips CDIVX by
// one CLKI period: it is sampled at the falling edge of CDIVX and stretches
// that low phase by two half periods. While RST is high CDIVX is low, and it
// rises at the first CLKI edge after RST falls. CDIVX is CLKI passed through
// a latched level, so its edges fall in the same time step as CLKI's.
module CLKDIVF (
  input CLKI, RST, ALIGNWD,
  output CDIVX
);
  parameter GSR = "DISABLED";
  parameter DIV = "2.0";

  localparam integer HIGH_EDGES = (DIV == "3.5") ? 4 : 2;
  localparam integer LAST = (DIV == "3.5") ? 6 : 3;

  reg [3:0] phase = LAST;
  reg stretch = 1'b0;
  reg level_high = 1'b0;
  reg level_low = 1'b0;
  wire [3:0] next_phase = (phase == LAST && !stretch) || phase == LAST + 2 ? 4'd0 : phase + 1'b1;

  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST) begin
      phase <= LAST;
      stretch <= 1'b0;
    end else begin
      phase <= next_phase;
      if (next_phase == HIGH_EDGES) stretch <= ALIGNWD;
      else if (next_phase == 4'd0) stretch <= 1'b0;
    end
  end

  always @* if (!CLKI) level_high = !RST && next_phase < HIGH_EDGES;
  always @* if (CLKI) level_low = !RST && next_phase < HIGH_EDGES;

  assign CDIVX = CLKI ? level_high : level_low;

  initial begin
    if (DIV != "3.5" && DIV != "2.0") $fatal(1, "%m: DIV %s is not modelled", DIV);
  end

endmodule
