{
  "top": "doorway_txs",
  "files": [
    "rtl/txs_pkg.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_queue_ram.sv",
    "rtl/txs_state_ram.sv",
    "rtl/txs_weight_ram.sv",
    "rtl/txs_tag_compare.sv",
    "rtl/txs_enq_stage.sv",
    "rtl/txs_flow_state.sv",
    "rtl/txs_queue_manager.sv",
    "rtl/txs_tag_unit.sv",
    "rtl/txs_sorted_list.sv",
    "rtl/txs_start_list.sv",
    "rtl/txs_lookahead.sv",
    "rtl/txs_selector.sv",
    "rtl/txs_deq_stage.sv",
    "rtl/txs_axi_slave.sv",
    "rtl/txs_config.sv",
    "rtl/doorway_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "axi_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "doorway_txs_tb",
    "files": [
      "tb/doorway_txs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=halfshare +seed=2",
      "+test=idle +seed=3",
      "+test=cases +group=0",
      "+test=cases +group=1",
      "+test=cases +group=2",
      "+test=resets +part=core +seed=4",
      "+test=resets +part=axi +seed=5",
      "+test=registers +seed=6",
      "+test=flows +seed=7",
      "+test=wrap +seed=8",
      "+test=newheads +seed=9"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txs_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_deq_cycles_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
