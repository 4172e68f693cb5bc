tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram7_128x64.sv
model/crp_model_pkg.sv
tb/crp_tb_if.sv
tb/crp_tb_pkg.sv
tests/reset_x/crp_reset_x_tb.sv
