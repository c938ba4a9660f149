name,figure,value
kitwe_mvx,bench_candidate_latency_cycles,12
kitwe_mvx,bench_cycles_per_list,3.281
kitwe_mvx,bench_line_handoff_port_cycles,83
kitwe_mvx,cell_area_um2,6616.84
kitwe_mvx,core_area_um2,155801
kitwe_mvx,die_area_um2,155801
kitwe_mvx,excepted_endpoints,498
kitwe_mvx,exceptions,25
kitwe_mvx,hold_slack_ns,0.004751
kitwe_mvx,max_delays_ns,0.714
kitwe_mvx,period_ns,0.714
kitwe_mvx,power_mw,462.287
kitwe_mvx,setup_slack_ns,0.012929
kitwe_mvx,synth_cells,28485
kitwe_mvx,timed_endpoints,39216
kitwe_mvx,wire_length_um,1.09356e+06
kitwe_mvx_eco,bench_candidate_latency_cycles,12
kitwe_mvx_eco,bench_cycles_per_list,3.905
kitwe_mvx_eco,bench_line_handoff_port_cycles,83
kitwe_mvx_eco,cell_area_um2,6755.15
kitwe_mvx_eco,core_area_um2,155801
kitwe_mvx_eco,die_area_um2,155801
kitwe_mvx_eco,excepted_endpoints,498
kitwe_mvx_eco,exceptions,25
kitwe_mvx_eco,hold_slack_ns,0.008219
kitwe_mvx_eco,max_delays_ns,0.714
kitwe_mvx_eco,period_ns,0.714
kitwe_mvx_eco,power_mw,464.279
kitwe_mvx_eco,setup_slack_ns,0.011015
kitwe_mvx_eco,synth_cells,32303
kitwe_mvx_eco,timed_endpoints,39280
kitwe_mvx_eco,wire_length_um,1.15064e+06
kitwe_part,bench_candidate_latency_cycles,12
kitwe_part,bench_cycles_per_list,3.281
kitwe_part,bench_line_handoff_port_cycles,83
kitwe_part,cell_area_um2,8641.54
kitwe_part,core_area_um2,15422.8
kitwe_part,die_area_um2,23255.1
kitwe_part,excepted_endpoints,8
kitwe_part,exceptions,5
kitwe_part,hold_slack_ns,0.005623
kitwe_part,period_ns,0.714
kitwe_part,power_mw,87.1427
kitwe_part,setup_slack_ns,0.023691
kitwe_part,synth_cells,49762
kitwe_part,timed_endpoints,57330
kitwe_part,wire_length_um,470738
kitwe_part_eco,bench_candidate_latency_cycles,12
kitwe_part_eco,bench_cycles_per_list,3.905
kitwe_part_eco,bench_line_handoff_port_cycles,83
kitwe_part_eco,cell_area_um2,8851.02
kitwe_part_eco,core_area_um2,15422.8
kitwe_part_eco,die_area_um2,23255.1
kitwe_part_eco,excepted_endpoints,8
kitwe_part_eco,exceptions,5
kitwe_part_eco,hold_slack_ns,0.009022
kitwe_part_eco,period_ns,0.714
kitwe_part_eco,power_mw,87.4698
kitwe_part_eco,setup_slack_ns,0.007445
kitwe_part_eco,synth_cells,50770
kitwe_part_eco,timed_endpoints,57650
kitwe_part_eco,wire_length_um,472189
