# Register file clocks out of context, a third above each clock
ctx.addClock("clk_ctrl", 67)
ctx.addClock("clk_dp", 160)
ctx.addClock("clk_link", 160)
ctx.addClock("clk_sram", 178)
ctx.addClock("clk_bridge", 133)
