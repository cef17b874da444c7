# Sequencer clock out of context, a third above the datapath clock
ctx.addClock("clk_dp", 160)
