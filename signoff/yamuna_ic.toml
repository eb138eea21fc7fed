include = ["signoff/yamuna_ic.limits.toml", "signoff/yamuna_ic.sources.toml", "signoff/yamuna_ic.common.toml"]

design = "designs/yamuna_ic.json"

[files]
synth = "build/yamuna_ic/1_synth.v"
def = "build/yamuna_ic/6_final.def"
gds = "build/yamuna_ic/6_final.gds"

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
