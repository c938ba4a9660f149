# Partition placement

source flow/kitwe_part/setup.tcl
load_design SS $build_dir/floorplan.odb
set block [ord::get_db_block]

# Spread the cells for wire length alone
global_placement -density $place_density

# Stitch the chains by location
set chains [order_in_stripes [scan_flops] $scan_chains $scan_band]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
  puts "scan: chain $chain holds [llength $flops] flops"
}

# Place again for timing with the chains in
global_placement -timing_driven -skip_initial_place -density $place_density
estimate_parasitics -placement
report_stage global_place $report_dir

# Repair and legalize
repair_design
estimate_parasitics -placement
run_hook place_repair
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
report_stage place $report_dir

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
