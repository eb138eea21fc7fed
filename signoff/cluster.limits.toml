kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 0.3

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_32x46 = 0.4

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: cells and macros at 63% of the core, with the 1.08 um ring
[[goal]]
figure = "die_area_um2"
max = 22600
