include = "signoff/crp_face.limits.toml"
design = "designs/crp_face.json"
patience = 3

[files]
synth = "build/crp_face/synth.v"
def = "build/crp_face/6_final.def"
gds = "build/crp_face/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[mode]]
name = "FUNC_HI"
sdc = ["constraints/crp_face/func_hi.sdc"]

[[mode]]
name = "FUNC_LO"
sdc = ["constraints/crp_face/func_lo.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/crp_face/shift.sdc"]

# PORT BUDGETS
# The first matching entry binds, so the pixel ports come first. The face
# takes 40% of the core period at each register-bus and result port, and the
# top the other 60%.
[[timing.port]]
name = ["pix_data", "pix_valid", "pix_sol", "pix_eof"]
modes = ["FUNC_HI"]
input_ns = [0.1, 1.28]
against = "pin"

[[timing.port]]
name = ["pix_data", "pix_valid", "pix_sol", "pix_eof"]
modes = ["FUNC_LO"]
input_ns = [0.1, 2.56]
against = "pin"

[[timing.port]]
name = "*"
modes = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 0.4255]
output_ns = [0.0, 0.4255]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["SHIFT"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in layout"
