# Frame store clocks out of context, a third above each clock
ctx.addClock("clk_sram", 178)
ctx.addClock("clk_sram_cap", 178)
ctx.addClock("clk_bridge", 133)
ctx.addClock("clk_dp", 160)
