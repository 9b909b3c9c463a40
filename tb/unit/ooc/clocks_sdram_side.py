# Clock targets of the sdram side out of context, in MHz
ctx.addClock("clk", 178)
ctx.addClock("dac_clk", 80)
