name,figure,value
kitwe_mvx,bench_candidate_latency_cycles,12
kitwe_mvx,bench_cycles_per_list,3.904
kitwe_mvx,bench_line_handoff_cycles,51
kitwe_mvx,bench_line_handoff_port_cycles,61
kitwe_mvx,cell_area_um2,8767.14
kitwe_mvx,core_area_um2,65062
kitwe_mvx,die_area_um2,161399
kitwe_mvx,excepted_endpoints,498
kitwe_mvx,exceptions,25
kitwe_mvx,hold_slack_ns,0.006854
kitwe_mvx,max_delays_ns,0.714
kitwe_mvx,period_ns,0.714
kitwe_mvx,power_mw,463.017
kitwe_mvx,setup_slack_ns,-0.000824
kitwe_mvx,synth_cells,33239
kitwe_mvx,timed_endpoints,43088
kitwe_mvx,wire_length_um,1.0301e+06
kitwe_part,bench_candidate_latency_cycles,12
kitwe_part,bench_cycles_per_list,3.904
kitwe_part,bench_line_handoff_cycles,51
kitwe_part,bench_line_handoff_port_cycles,61
kitwe_part,cell_area_um2,9643.08
kitwe_part,core_area_um2,22995
kitwe_part,die_area_um2,22995
kitwe_part,excepted_endpoints,8
kitwe_part,exceptions,5
kitwe_part,hold_slack_ns,0.009143
kitwe_part,period_ns,0.714
kitwe_part,power_mw,86.9279
kitwe_part,setup_slack_ns,-0.01189
kitwe_part,synth_cells,50832
kitwe_part,timed_endpoints,56966
kitwe_part,wire_length_um,467647
