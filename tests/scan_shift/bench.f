tb/macros/fakeram_256x128.sv
tests/scan_shift/crp_scan_shift_tb.sv
