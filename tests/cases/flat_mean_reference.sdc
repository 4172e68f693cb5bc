# The flat FUNC_HI constraints without the top's reference register, so that the port budgets count from the mean
# clock arrival of the flat design, faces included
unset -nocomplain ::port_reference
source constraints/crp_top/flat/func_hi.sdc
