include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/cluster/1_synth.v"
def = "build/cluster/6_final.def"
gds = "build/cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/cluster_scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
lib = { slow = "build/cluster/lib/fakeram_256x128_signoff.lib", typical = "build/cluster/lib/fakeram_256x128_signoff.lib", fast = "build/cluster/lib/fakeram_256x128_signoff.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["tb/macros/fakeram_32x46.v"]
lib = { slow = "build/cluster/lib/fakeram_32x46_signoff.lib", typical = "build/cluster/lib/fakeram_32x46_signoff.lib", fast = "build/cluster/lib/fakeram_32x46_signoff.lib" }

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates take scan_en and its reset registers are scanned, so no partition logic reads test_mode; the port stays for the top's interface and the hand-off views"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in by the layout flow, after synthesis"

# PORT BUDGETS
# Fetch ports get the top's 330 ps outside the top plus its fetch-port buffer, wire and clock offset. The
# inputs are held against data 60 ps early, since the top has no room for hold buffers there.
[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [-0.060, 0.400]
output_ns = [0.0, 0.400]

# Refill and invalidation inputs come from a spine register beside the partition.
[[timing.port]]
name = ["refill_*", "inval_valid", "inval_region*"]
modes = ["func"]
input_ns = [0.0, 0.150]

# Miss, invalidation and status outputs pass one clamp before a top register.
[[timing.port]]
name = ["miss_*", "inval_done", "status_idle"]
modes = ["func"]
output_ns = [0.0, 0.150]

# The partition reset is a register of the power sequencer, in the middle of the south strip.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# FAULTS
[[fault]]
name = "line_buffer_kept"
patch = "tests/faults/line_buffer_kept.patch"
fails = "bench"

[[fault]]
name = "scan_chain_cut"
build = "tests/faults/cut_scan_chain.sh cluster"
command = "make scan-sim-cluster THREADS=3"
says = "wrong bits in chains 5"
needs = ["build/cluster/6_final.v", "build/cluster/scan_chains.tsv"]

# POWER
# Power and IR drop are taken at the workload's peak: the counted cycles of its first phase, in which all 24
# cores run while the cold streams keep refills coming. The workload prints the bounds.
[power]
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
