{
  "top": "yamuna_ic",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_divider.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/clock_buffer.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/lib/test_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clamp_cell.sv",
    "rtl/lib/fetch_port_buffer.sv",
    "rtl/lib/data_ram.sv",
    "rtl/lib/tag_ram.sv",
    "rtl/cluster/round_robin_arbiter.sv",
    "rtl/cluster/fetch_unit.sv",
    "rtl/cluster/xbar.sv",
    "rtl/cluster/bank.sv",
    "rtl/cluster/miss_unit.sv",
    "rtl/cluster/cluster.sv",
    "rtl/top/entry_arbiter.sv",
    "rtl/top/beat_fifo.sv",
    "rtl/top/spine_stage.sv",
    "rtl/top/spine_sender.sv",
    "rtl/top/region_table.sv",
    "rtl/top/refill_engine.sv",
    "rtl/top/inval_sequencer.sv",
    "rtl/top/power_sequencer.sv",
    "rtl/top/axil_slave.sv",
    "build/yamuna_ic_eco2/rtl/top/config_regs.sv",
    "rtl/top/yamuna_ic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yamuna_ic_tb",
    "files": [
      "tb/yamuna_tb_pkg.sv",
      "tb/axil_master.sv",
      "tb/yamuna_ic_tb.sv",
      "tb/macros/fakeram_256x128.v",
      "tb/macros/fakeram_32x46.v"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loop2",
      "+test=loop3",
      "+test=inval",
      "+test=errors",
      "+test=replace",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=power",
      "+test=random +seed=1"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "cluster",
    "fakeram_256x128",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/yamuna_ic_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
