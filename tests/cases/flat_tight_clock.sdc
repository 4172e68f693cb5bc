# The FUNC_HI constraints of the flat top with core_clk cut to 90% of the
# grade's period, which the routed top does not meet at SS
source constraints/crp_top/flat/func_hi.sdc
create_clock -name core_clk -period [expr {0.9 * $core_period}] [get_ports core_clk]
