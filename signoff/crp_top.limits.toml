# Top level: its own logic and memories, with four crp_face partitions.
kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_128x64 = 1.0
fakeram_256x64 = 1.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["pclk_hi*"]
modes = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = ["pclk_lo*"]
modes = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = ["scan_clk"]
modes = ["SHIFT"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# PIXEL PORTS, against the pclk edge at the pin
[[timing.port]]
name = ["pix*_data", "pix*_valid", "pix*_sol", "pix*_eof"]
modes = ["FUNC_HI"]
input_ns = [0.1, 1.28]
against = "pin"

[[timing.port]]
name = ["pix*_data", "pix*_valid", "pix*_sol", "pix*_eof"]
modes = ["FUNC_LO"]
input_ns = [0.1, 2.56]
against = "pin"

# STREAMS AND OTHER PORTS
[[timing.port]]
name = "*"
modes = ["FUNC_HI", "FUNC_LO"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["SHIFT"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_px_per_cycle"
min = 2.0

# OUTLINE, fixed at RTL freeze: four faces at 63%, channels and strips, about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 218000
