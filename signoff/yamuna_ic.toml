include = ["signoff/yamuna_ic.limits.toml", "signoff/yamuna_ic.sources.toml"]
design = "designs/yamuna_ic.json"

[files]
synth = "build/yamuna_ic/1_synth.v"
def = "build/yamuna_ic/6_final.def"
gds = "build/yamuna_ic/6_final.gds"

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

# FAULTS
# The clamp of u_cluster_2's inval_done is left out of the synthesized top. The synthesis runs on the
# patched copy alone, so the partition's views and the kit libraries are taken as they are.
[[fault]]
name = "clamp_left_out"
patch = "tests/faults/clamp_left_out.patch"
build = "make build/yamuna_ic/1_synth.v -o build/yamuna_ic/lib/copied -o build/cluster/cluster_slow.lib"
command = "make check-clamps"
says = "drives no clamp of u_clamp_2"
needs = ["build/yamuna_ic/1_synth.v", "build/yamuna_ic/lib/*.lib", "build/cluster/cluster_slow.lib"]

# The same clamp hazard on the routed top: the power-off simulation must report the unknown that passes.
[[fault]]
name = "routed_clamp_left_out"
build = "tests/faults/remove_routed_clamp.sh"
command = "make power-off-sim-netlist"
says = "unknown enable"
needs = ["build/yamuna_ic/6_final.v", "build/cluster/6_final.v", "build/cluster/scan_chains.tsv"]

[[fault]]
name = "line_buffer_kept"
patch = "tests/faults/line_buffer_kept.patch"
fails = "bench"

[[fault]]
name = "scan_chain_cut"
build = "tests/faults/cut_scan_chain.sh yamuna_ic"
command = "make scan-sim-yamuna_ic THREADS=3"
says = "wrong bits in chains 5"
needs = ["build/yamuna_ic/6_final.v", "build/yamuna_ic/scan_chains.tsv", "build/cluster/6_final.v", "build/cluster/scan_chains.tsv"]
