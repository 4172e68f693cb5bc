{
 "top": "crp_top",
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
  "rtl/crp_face.sv",
  "rtl/crp_sram_256x64.sv",
  "rtl/crp_sram_128x64.sv",
  "rtl/crp_clock_mux.sv",
  "rtl/crp_close.sv",
  "rtl/crp_region.sv",
  "rtl/crp_cmd.sv",
  "rtl/crp_top_regs.sv",
  "rtl/crp_sorter.sv",
  "rtl/crp_box_out.sv",
  "rtl/crp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": null,
   "target_ns": null
  },
  {
   "port": "pclk_hi0",
   "period_ns": 3.2,
   "target_ns": 3.2
  },
  {
   "port": "pclk_hi1",
   "period_ns": 3.2,
   "target_ns": 3.2
  },
  {
   "port": "pclk_hi2",
   "period_ns": 3.2,
   "target_ns": 3.2
  },
  {
   "port": "pclk_hi3",
   "period_ns": 3.2,
   "target_ns": 3.2
  },
  {
   "port": "pclk_lo0",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "pclk_lo1",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "pclk_lo2",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "pclk_lo3",
   "period_ns": 6.4,
   "target_ns": 6.4
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "pix0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "pix3_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "crp_tb",
  "files": [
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
  "fakeram_256x128",
  "fakeram7_128x64",
  "fakeram_256x64",
  "crp_face"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/crp_top/func_hi.sdc"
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
