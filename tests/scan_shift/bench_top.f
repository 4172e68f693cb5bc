tb/macros/fakeram_256x128.sv
tb/macros/fakeram_256x64.sv
tb/macros/fakeram7_128x64.sv
tests/scan_shift/crp_scan_shift_top_tb.sv
