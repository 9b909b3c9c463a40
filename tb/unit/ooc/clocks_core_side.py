# Clock targets of the core side out of context, in MHz
ctx.addClock("clk", 67)
ctx.addClock("usb_clk", 80)
