name,figure,value
doorway_txs,bench_deq_cycles_per_descriptor,2
doorway_txs,bench_enq_cycles_per_descriptor,2
doorway_txs,bench_idle_latency_cycles,10
doorway_txs,cell_area_um2,12053.8
doorway_txs,core_area_um2,31903.4
doorway_txs,die_area_um2,33510.2
doorway_txs,excepted_endpoints,12
doorway_txs,exceptions,7
doorway_txs,hold_slack_ns,0.000828
doorway_txs,max_delays_ns,3.528
doorway_txs,period_ns,1.176
doorway_txs,power_mw,88.0064
doorway_txs,setup_slack_ns,0.002103
doorway_txs,synth_cells,76966
doorway_txs,timed_endpoints,53570
doorway_txs,wire_length_um,681498
doorway_txs_eco,bench_deq_cycles_per_descriptor,2
doorway_txs_eco,bench_enq_cycles_per_descriptor,2
doorway_txs_eco,bench_idle_latency_cycles,10
doorway_txs_eco,cell_area_um2,12496.1
doorway_txs_eco,core_area_um2,31903.4
doorway_txs_eco,die_area_um2,33510.2
doorway_txs_eco,excepted_endpoints,12
doorway_txs_eco,exceptions,7
doorway_txs_eco,hold_slack_ns,0.004372
doorway_txs_eco,max_delays_ns,3.528
doorway_txs_eco,period_ns,1.176
doorway_txs_eco,power_mw,88.7028
doorway_txs_eco,setup_slack_ns,0.001976
doorway_txs_eco,synth_cells,80064
doorway_txs_eco,timed_endpoints,54166
doorway_txs_eco,wire_length_um,742839
