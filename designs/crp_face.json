{
 "top": "crp_face",
 "files": [
  "rtl/crp_pkg.sv",
  "rtl/crp_sync.sv",
  "rtl/crp_reset_sync.sv",
  "rtl/crp_clock_gate.sv",
  "rtl/crp_sram_256x128.sv",
  "rtl/crp_clk_mux.sv",
  "rtl/crp_ingest.sv",
  "rtl/crp_linebuf.sv",
  "rtl/crp_gradient.sv",
  "rtl/crp_hist_grid.sv",
  "rtl/crp_classifier.sv",
  "rtl/crp_face_regs.sv",
  "rtl/crp_face.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": null,
   "target_ns": null
  },
  {
   "port": "pclk_hi",
   "period_ns": 3.2,
   "target_ns": 3.2
  },
  {
   "port": "pclk_lo",
   "period_ns": 6.4,
   "target_ns": 6.4
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pix_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "crp_tb",
  "files": [
   "rtl/crp_sram_256x64.sv",
   "rtl/crp_sram_128x64.sv",
   "rtl/crp_clock_mux.sv",
   "rtl/crp_close.sv",
   "rtl/crp_region.sv",
   "rtl/crp_cmd.sv",
   "rtl/crp_top_regs.sv",
   "rtl/crp_sorter.sv",
   "rtl/crp_box_out.sv",
   "rtl/crp_top.sv",
   "tb/macros/fakeram_256x128.sv",
   "tb/macros/fakeram_256x64.sv",
   "tb/macros/fakeram7_128x64.sv",
   "model/crp_model_pkg.sv",
   "tb/crp_tb_if.sv",
   "tb/crp_tb_pkg.sv",
   "tb/crp_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_face0",
  "plusargs": [
   "+test=workload",
   "+test=gradients",
   "+test=wide",
   "+test=repeat",
   "+test=pixel_reset",
   "+test=core_reset",
   "+test=commands",
   "+test=drops",
   "+test=rate",
   "+test=mixed",
   "+test=box_order",
   "+test=same_end"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/crp_model_pkg.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/crp_face/func_hi.sdc"
  ]
 },
 "goal": {
  "figure": "bench_px_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
