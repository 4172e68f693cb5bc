# The FUNC_HI constraints of the flat top with a hold margin of 150 ps on
# core_clk, which the routed top does not meet at SS
source constraints/crp_top/flat/func_hi.sdc
set_clock_uncertainty -hold 150 [get_clocks core_clk]
