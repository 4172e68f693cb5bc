# The FUNC_HI constraints of the flat top with core_clk cut from 709.2 ps to
# 650 ps, which the routed top does not meet at SS
source constraints/crp_top/flat/func_hi.sdc
create_clock -name core_clk -period 650 [get_ports core_clk]
