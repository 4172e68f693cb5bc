include = "signoff/crp_face.limits.toml"
design = "build/designs/crp_face.json"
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
# top the other 60%, so the budgets follow the speed grade.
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

# The bus comes from the top's relay registers in the north strip, straight
# above the face's bus pins, so a bus input changes no earlier than 40 ps
# after the mean clock arrival of the face's registers, in every mode. The
# hold arcs of the face views carry no derate, so the flat timing of the top
# with its faces judges those paths at SS and at FF.
[[timing.port]]
name = ["reg_valid", "reg_write", "reg_addr", "reg_wdata"]
modes = ["FUNC_HI", "FUNC_LO"]
input_pct = [6.0, 60]

[[timing.port]]
name = ["reg_valid", "reg_write", "reg_addr", "reg_wdata"]
modes = ["SHIFT"]
input_ns = [0.04, 1.5]

[[timing.port]]
name = "*"
modes = ["FUNC_HI", "FUNC_LO"]
input_pct = [0, 60]
output_pct = [0, 60]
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

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "pix_rst_n"]
to = ["u_core_reset_sync.u_sync.stage", "u_pix_reset_sync.u_sync.stage", "u_pix_reset_early_sync.u_sync.stage"]
modes = ["FUNC_HI", "FUNC_LO"]
reason = "outside resets, synchronized on assertion and release in each domain"

[[crossing]]
scheme = "reset"
from = ["u_pix_reset_sync.rst_n_out"]
to = ["u_pix_ack_sync.u_sync.stage"]
modes = ["FUNC_HI", "FUNC_LO"]
reason = "the pixel side's registered reset, taken back to the core as its acknowledgement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.write_gray", "u_ingest.read_gray"]
reason = "Gray pointers of the pixel FIFO, one bit changing a step"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.port_open", "u_ingest.u_open_sync.q", "u_ingest.overrun_toggle"]
reason = "port-open level into the pixel side and its copy back to the core, overrun toggle into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.hi_on", "u_clk_mux.lo_on", "u_clk_mux.hi_arm", "u_clk_mux.lo_arm"]
to = ["u_clk_mux.u_status_sync.stage"]
reason = "arm and on flops of both branches of the camera clock mux, reported to the core"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.storage"]
reason = "FIFO words, read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "other"
from = ["u_regs.rate_select", "u_clk_mux.hi_arm", "u_clk_mux.hi_on", "u_clk_mux.lo_arm", "u_clk_mux.lo_on"]
to = ["u_clk_mux.hi_arm", "u_clk_mux.lo_arm"]
reason = "glitch-free mux: each branch's first enable stage takes the select with the other branch's two enable flops, so it starts only after the other has stopped. The rate-switch simulation checks every pulse"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock trees or from rising to falling edges"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "no face register has bits 31:24, so those write-data bits are unread"

# RETIMED REGISTERS
[[retimed]]
registers = ["u_gradient.boundary*"]
reason = "synthesis folds constant and shared bits of the boundary compare registers, and the equivalence check proves the netlist equal to the RTL"

# SPEED GRADE
# Release 1.3 is the 1.5 GHz part.
[[goal]]
figure = "period_ns"
max = 0.6667
