include = "signoff/crp_top.limits.toml"
design = "designs/crp_top.json"
patience = 4

[files]
synth = "build/crp_top/synth.v"
def = "build/crp_top/6_final.def"
gds = "build/crp_top/6_final.gds"

[[macro]]
name = "crp_face"
lef = "build/crp_face/crp_face.lef"
lib = { slow = "build/crp_face/crp_face_SS.lib", typical = "build/crp_face/crp_face_TT.lib", fast = "build/crp_face/crp_face_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[mode]]
name = "FUNC_HI"
sdc = ["constraints/crp_top/func_hi.sdc"]

[[mode]]
name = "FUNC_LO"
sdc = ["constraints/crp_top/func_lo.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/crp_top/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, chains and lockup latches are added in layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a face or passes between clock trees or from rising to falling edges"
