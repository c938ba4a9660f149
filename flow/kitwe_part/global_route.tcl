# Partition global route

source flow/kitwe_part/setup.tcl
load_design {SS FF} $build_dir/cts.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file

# Route signals on M2 to M6, and the clock trunks on M5 and M6 as their estimates assume
set_routing_layers -signal $min_layer-$max_layer -clock M5-$max_layer
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route $report_dir
report_scenes global_route $report_dir {slow fast}

# Repair on the global routes in two rounds, rerouting only the nets that changed
# One round leaves a few late ends, because the hold buffers and legalizing move cells after the setup repair.
# Setup aims 15 ps past zero, because sign-off's extraction read the partition's routed core-port paths 4 ps worse than the flow, and detailed routes move further from the global ones.
# The first round also repairs slew and load with the test pins free, because sign-off's slew check covers the nets that
# their case analysis holds constant, which the repair otherwise skips (on the 1a64578 build one repair inverter drove
# eleven loads on such a net at 0.334 ns, against 0.32 ns).
foreach round {1 2} {
  global_route -start_incremental
  if {$round == 1} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    read_sdc $sdc_file
  }
  repair_timing -setup -setup_margin 15
  repair_timing -hold -hold_margin 4
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
}
check_placement
estimate_parasitics -global_routing
report_stage global_route_repaired $report_dir
report_scenes global_route_repaired $report_dir {slow fast}

write_db $build_dir/grouted.odb
