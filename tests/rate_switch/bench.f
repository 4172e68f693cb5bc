tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram7_128x64.sv
model/crp_model_pkg.sv
tb/crp_tb_if.sv
tb/crp_tb_pkg.sv
tests/rate_switch/crp_rate_switch_tb.sv
