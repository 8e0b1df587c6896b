name,figure,value
tlp_order,bench_cycles,6376
tlp_order,bench_empty_latency_cycles,4
tlp_order,bench_grants_per_cycle,2
tlp_order,bench_ingress_per_cycle,2
tlp_order,bench_posted_drain_end_ns,7056.2
tlp_order,bench_posted_drain_grants_per_cycle,2
tlp_order,bench_posted_drain_start_ns,7001.7
tlp_order,bench_workload_end_ns,6719.8
tlp_order,bench_workload_start_ns,3383.8
tlp_order,cell_area_um2,10792.9
tlp_order,core_area_um2,28428.3
tlp_order,die_area_um2,29357.2
tlp_order,excepted_endpoints,206
tlp_order,exceptions,15
tlp_order,hold_slack_ns,0.015147
tlp_order,max_delays_ns,1.111
tlp_order,period_ns,1.111
tlp_order,power_mw,55.1723
tlp_order,setup_slack_ns,0.029286
tlp_order,synth_cells,62881
tlp_order,timed_endpoints,55089
tlp_order,wire_length_um,646246
