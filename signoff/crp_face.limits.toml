# Face partition: one hardened design, placed four times in crp_top.
# Port budgets of the partition are derived by the project from the top's and are not held here.
kind = "block"
kit = "asap7"
cells = 110000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.0

[[timing.clock]]
name = ["core_clk"]
modes = ["FUNC_HI", "FUNC_LO"]
period_ns = 0.7092
uncertainty_ns = [0.008, 0.0213]

[[timing.clock]]
name = ["pclk_hi"]
modes = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = ["pclk_lo"]
modes = ["FUNC_HI", "FUNC_LO", "SHIFT"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]

[[timing.clock]]
name = ["pix_clk"]
modes = ["FUNC_HI"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]
optional = true

[[timing.clock]]
name = ["pix_clk"]
modes = ["FUNC_LO"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.192]
optional = true

[[timing.clock]]
name = ["scan_clk"]
modes = ["SHIFT"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.clock]]
name = ["pix_clk"]
modes = ["SHIFT"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]
optional = true

# OUTLINE, fixed at RTL freeze: the routed face at 63% utilization
[[goal]]
figure = "die_area_um2"
max = 40300
