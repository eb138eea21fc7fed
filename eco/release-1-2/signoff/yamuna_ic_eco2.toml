include = ["signoff/yamuna_ic.limits.toml", "signoff/yamuna_ic.sources.toml", "signoff/yamuna_ic.common.toml"]

# ECO 2 on ECO 1's routed top: the write of INVALIDATE without byte lane 0 is answered OKAY while INVAL_BUSY
# is set, as the interface specification's write rules give
design = "designs/yamuna_ic_eco2.json"

[files]
synth = "build/yamuna_ic_eco2/1_synth.v"
def = "build/yamuna_ic_eco2/6_final.def"
gds = "build/yamuna_ic_eco2/6_final.gds"

[frozen]
start = "build/yamuna_ic_eco1/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
except = ["u_config_regs.response_error", "_40837_", "_40838_", "_40839_"]
reason = "the patch: response_error's next state follows the changed RTL, and the three gates of its old logic are removed as dead (reports/eco2_cells.txt in the ECO's build)"

# FAULTS
# ECO 2's layout with the patch left out, which is ECO 1's: its netlist must differ from the changed RTL.
[[fault]]
name = "eco2_patch_left_out"
build = "tests/faults/eco2_patch_left_out.sh"
fails = "equiv"
needs = ["build/yamuna_ic_eco1/6_final.def", "build/yamuna_ic_eco1/6_final.v", "build/yamuna_ic_eco2/1_synth.v",
  "build/cluster/cluster_*.lib", "build/cluster/cluster.lef"]
