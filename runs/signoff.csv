name,figure,value
eauze_das,bench_cycles_per_head,32
eauze_das,bench_latency_cycles,20
eauze_das,bench_load_end_ns,10005.9
eauze_das,bench_load_start_ns,2188.47
eauze_das,cell_area_um2,7384.97
eauze_das,core_area_um2,22543
eauze_das,die_area_um2,25283.6
eauze_das,excepted_endpoints,748
eauze_das,exceptions,12
eauze_das,hold_slack_ns,0.006259
eauze_das,max_delays_ns,0.943
eauze_das,period_ns,0.943
eauze_das,power_mw,64.5721
eauze_das,setup_slack_ns,0.008258
eauze_das,synth_cells,50362
eauze_das,timed_endpoints,22596
eauze_das,wire_length_um,273242
eauze_das_eco1,bench_cycles_per_head,32
eauze_das_eco1,bench_latency_cycles,20
eauze_das_eco1,bench_load_end_ns,10005.9
eauze_das_eco1,bench_load_start_ns,2188.47
eauze_das_eco1,cell_area_um2,7458.63
eauze_das_eco1,core_area_um2,22543
eauze_das_eco1,die_area_um2,25283.6
eauze_das_eco1,excepted_endpoints,748
eauze_das_eco1,exceptions,12
eauze_das_eco1,hold_slack_ns,0.006256
eauze_das_eco1,max_delays_ns,0.943
eauze_das_eco1,period_ns,0.943
eauze_das_eco1,power_mw,64.5721
eauze_das_eco1,setup_slack_ns,0.008259
eauze_das_eco1,synth_cells,50308
eauze_das_eco1,timed_endpoints,22596
eauze_das_eco1,wire_length_um,273467
eauze_das_lanes8,bench_cycles_per_head,16
eauze_das_lanes8,bench_latency_cycles,16
eauze_das_lanes8,bench_load_end_ns,6083.06
eauze_das_lanes8,bench_load_start_ns,2173.38
eauze_das_lanes8,cell_area_um2,11171.2
eauze_das_lanes8,core_area_um2,29599
eauze_das_lanes8,die_area_um2,32728.7
eauze_das_lanes8,excepted_endpoints,748
eauze_das_lanes8,exceptions,12
eauze_das_lanes8,hold_slack_ns,0.006912
eauze_das_lanes8,max_delays_ns,0.943
eauze_das_lanes8,period_ns,0.943
eauze_das_lanes8,power_mw,71.3463
eauze_das_lanes8,setup_slack_ns,0.001436
eauze_das_lanes8,synth_cells,82729
eauze_das_lanes8,timed_endpoints,27584
eauze_das_lanes8,wire_length_um,385427
