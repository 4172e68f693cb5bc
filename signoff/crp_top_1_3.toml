include = "signoff/crp_top.limits.toml"
design = "build/designs/crp_top.json"
patience = 4

[files]
synth = "build/crp_top/synth.v"
def = "build/crp_top/6_final.def"
gds = "build/crp_top/6_final.gds"

[[macro]]
name = "crp_face"
lef = "build/crp_face/crp_face.lef"
gds = "build/crp_face/6_final.gds"
lib = { slow = "build/crp_face/crp_face_SS.lib", typical = "build/crp_face/crp_face_TT.lib", fast = "build/crp_face/crp_face_FF.lib" }
report = "build/signoff/crp_face_1_3/report.json"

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
hold = { scan_en = 0, scan_mode = 0, "crp_face/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, chains and lockup latches are added in layout. Layout puts a lockup latch between each face's scan_out and the next face's scan_in, so those face inputs are held too. A face reads scan_in only through the scan muxes of its chain heads, which scan_en at 0 deselects"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.stage"]
modes = ["FUNC_HI", "FUNC_LO"]
reason = "outside core reset, synchronized on assertion and release for the top's registers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "pix*_rst_n"]
to = ["u_face*.core_rst_n", "u_face*.pix_rst_n"]
modes = ["FUNC_HI", "FUNC_LO"]
reason = "the raw resets enter each face at its reset pins, and the face synchronizes each on assertion and release in every domain it reaches, which the face's own crossings check verifies"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_face0.scan_in"]
modes = ["FUNC_HI", "FUNC_LO"]
reason = "the scan inputs reach only the scan inputs of face 0's chain heads, which scan_en keeps deselected in the functional modes"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a face or passes between clock trees or from rising to falling edges"

# POWER
# Release 1.2's bar, 5% under release 1.1's 501.5 mW at the workload and the
# typical corner, now at the faster clock.
[[goal]]
figure = "power_mw"
max = 476.0

# SPEED GRADE
# Release 1.3 is the 1.5 GHz part.
[[goal]]
figure = "period_ns"
max = 0.6667
