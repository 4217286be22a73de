{
  "top": "doorway_txs",
  "files": [
    "build/doorway_txs_eco/src/rtl/txs_pkg.sv",
    "build/doorway_txs_eco/src/rtl/txs_clock_gate.sv",
    "build/doorway_txs_eco/src/rtl/txs_reset_sync.sv",
    "build/doorway_txs_eco/src/rtl/txs_queue_ram.sv",
    "build/doorway_txs_eco/src/rtl/txs_state_ram.sv",
    "build/doorway_txs_eco/src/rtl/txs_weight_ram.sv",
    "build/doorway_txs_eco/src/rtl/txs_tag_compare.sv",
    "build/doorway_txs_eco/src/rtl/txs_enq_stage.sv",
    "build/doorway_txs_eco/src/rtl/txs_flow_state.sv",
    "build/doorway_txs_eco/src/rtl/txs_queue_manager.sv",
    "build/doorway_txs_eco/src/rtl/txs_tag_unit.sv",
    "build/doorway_txs_eco/src/rtl/txs_sorted_list.sv",
    "build/doorway_txs_eco/src/rtl/txs_start_list.sv",
    "build/doorway_txs_eco/src/rtl/txs_lookahead.sv",
    "build/doorway_txs_eco/src/rtl/txs_selector.sv",
    "build/doorway_txs_eco/src/rtl/txs_deq_stage.sv",
    "build/doorway_txs_eco/src/rtl/txs_axi_slave.sv",
    "build/doorway_txs_eco/src/rtl/txs_config.sv",
    "build/doorway_txs_eco/src/rtl/doorway_txs.sv"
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
      "build/doorway_txs_eco/src/tb/doorway_txs_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/doorway_txs_eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=halfshare +seed=2",
      "+test=idle +seed=3",
      "+test=cases +case_dir=build/doorway_txs_eco/src/tests/cases +cases=dr1_mixed,drain,hazards,wrap,first_heads,jumps,halfshare,discards,random_1,full_list,expiry,epochs,random_2,random_3,random_4,positions,near_tags",
      "+test=resets +part=core +seed=4",
      "+test=resets +part=axi +seed=5",
      "+test=registers +seed=6",
      "+test=flows +seed=7",
      "+test=wrap +seed=8",
      "+test=newheads +seed=9",
      "+test=overhead +part=reset,zero,max,cases +case_dir=build/doorway_txs_eco/src/tests/cases +seed=10",
      "+test=overhead +part=write,fairness +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/doorway_txs_eco/src/model/txs_model.py",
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
