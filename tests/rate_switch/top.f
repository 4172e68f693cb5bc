rtl/crp_pkg.sv
rtl/crp_sync.sv
rtl/crp_reset_sync.sv
rtl/crp_clock_gate.sv
rtl/crp_sram_256x64.sv
rtl/crp_sram_128x64.sv
rtl/crp_clock_mux.sv
rtl/crp_close.sv
rtl/crp_region.sv
rtl/crp_cmd.sv
rtl/crp_top_regs.sv
rtl/crp_sorter.sv
rtl/crp_box_out.sv
rtl/crp_top.sv
