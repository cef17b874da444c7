# Bridge clocks out of context, a third above each clock
ctx.addClock("clk_bridge", 133)
ctx.addClock("clk_ctrl", 67)
