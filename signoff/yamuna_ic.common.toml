[[mode]]
name = "func"
sdc = ["constraints/yamuna_ic_func.sdc"]

[[mode]]
name = "func_hpu_off"
sdc = ["constraints/yamuna_ic_func_hpu_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/yamuna_ic_scan_shift.sdc"]

# HARDENED PARTITION
[[macro]]
name = "cluster"
lef = "$cluster_lef"
gds = "build/cluster/6_final.gds"
lib = { slow = "$cluster_slow_lib", typical = "$cluster_typical_lib", fast = "$cluster_fast_lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]

[vars]
cluster_lef = "build/cluster/cluster.lef"
cluster_slow_lib = "build/cluster/cluster_slow.lib"
cluster_typical_lib = "build/cluster/cluster_typical.lib"
cluster_fast_lib = "build/cluster/cluster_fast.lib"

# SCAN
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words, and the interface specification has the interface ignore address bits [1:0]"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's own scan segments are stitched by the layout flow, after synthesis"

# ASYNCHRONOUS INPUTS
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axi_n"]
modes = ["func", "func_hpu_off"]
reason = "outside resets, each sampled by a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "test mode takes the core reset around its synchronizer, so the tester drives it with scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["hpu_power_ok"]
reason = "the regulator's power-good, an outside pin"

# POWER
# Power and IR drop are taken at the workload's peak: the counted cycles of its first phase, in which all 24
# cores run while the cold streams keep refills coming. The workload prints the bounds.
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
