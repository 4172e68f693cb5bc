{
 "top": "crp_face",
 "files": [
  "build/crp_face_eco/src/rtl/crp_pkg.sv",
  "build/crp_face_eco/src/rtl/crp_sync.sv",
  "build/crp_face_eco/src/rtl/crp_reset_sync.sv",
  "build/crp_face_eco/src/rtl/crp_clock_gate.sv",
  "build/crp_face_eco/src/rtl/crp_sram_256x128.sv",
  "build/crp_face_eco/src/rtl/crp_clk_mux.sv",
  "build/crp_face_eco/src/rtl/crp_ingest.sv",
  "build/crp_face_eco/src/rtl/crp_linebuf.sv",
  "build/crp_face_eco/src/rtl/crp_gradient.sv",
  "build/crp_face_eco/src/rtl/crp_hist_grid.sv",
  "build/crp_face_eco/src/rtl/crp_classifier.sv",
  "build/crp_face_eco/src/rtl/crp_face_regs.sv",
  "build/crp_face_eco/src/rtl/crp_face.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7092,
   "target_ns": 0.7092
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
   "build/crp_face_eco/src/rtl/crp_sram_256x64.sv",
   "build/crp_face_eco/src/rtl/crp_sram_128x64.sv",
   "build/crp_face_eco/src/rtl/crp_clock_mux.sv",
   "build/crp_face_eco/src/rtl/crp_close.sv",
   "build/crp_face_eco/src/rtl/crp_region.sv",
   "build/crp_face_eco/src/rtl/crp_cmd.sv",
   "build/crp_face_eco/src/rtl/crp_top_regs.sv",
   "build/crp_face_eco/src/rtl/crp_sorter.sv",
   "build/crp_face_eco/src/rtl/crp_box_out.sv",
   "build/crp_face_eco/src/rtl/crp_top.sv",
   "build/crp_face_eco/src/tb/macros/fakeram_256x128.sv",
   "build/crp_face_eco/src/tb/macros/fakeram_256x64.sv",
   "build/crp_face_eco/src/tb/macros/fakeram7_128x64.sv",
   "model/crp_model_pkg.sv",
   "build/crp_face_eco/src/tb/crp_tb_if.sv",
   "build/crp_face_eco/src/tb/crp_tb_pkg.sv",
   "build/crp_face_eco/src/tb/crp_tb.sv"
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