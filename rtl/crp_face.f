rtl/crp_pkg.sv
rtl/crp_sync.sv
rtl/crp_reset_sync.sv
rtl/crp_clock_gate.sv
rtl/crp_sram_256x128.sv
rtl/crp_clk_mux.sv
rtl/crp_ingest.sv
rtl/crp_linebuf.sv
rtl/crp_gradient.sv
rtl/crp_hist_grid.sv
rtl/crp_classifier.sv
rtl/crp_face_regs.sv
rtl/crp_face.sv
