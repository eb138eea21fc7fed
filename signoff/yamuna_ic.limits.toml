kind = "block"
kit = "asap7"
cells = 56000

[limits]
ir_drop_pct = 2.1

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "scan_clk"
modes = ["scan_shift"]
period_ns = 10.0

[[timing.clock]]
name = "axi_clk*"
modes = ["func", "func_hpu_off"]
period_ns = 1.666

[[timing.clock]]
name = "core_clk"
modes = ["func", "func_hpu_off"]
period_ns = 0.833

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["fetch_*"]
modes = ["func", "func_hpu_off"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["dma_*"]
modes = ["func", "func_hpu_off"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "func_hpu_off"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_sustained_ipc"
min = 1.0

[[goal]]
figure = "bench_lb_hit_cycles"
max = 3

[[goal]]
figure = "bench_bank_hit_cycles"
max = 7

# Outline at RTL freeze: six partitions at 63% utilization, 12 um channels at most, the south and fetch strips
[[goal]]
figure = "die_area_um2"
max = 175100
