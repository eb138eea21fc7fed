include = ["signoff/yamuna_ic.limits.toml", "signoff/yamuna_ic.sources.toml", "signoff/yamuna_ic.common.toml"]

# ECO 1 on the released top: delay cells on the AXI4-Lite output paths, for hold against the top's timing view
design = "designs/yamuna_ic.json"

[files]
synth = "build/yamuna_ic/1_synth.v"
def = "build/yamuna_ic_eco1/6_final.def"
gds = "build/yamuna_ic_eco1/6_final.gds"

# The added delay cells (eco1_axi_hold_*) and the fill cells around them count as neither moved nor
# changed logic, so nothing is excepted.
[frozen]
start = "build/yamuna_ic/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
