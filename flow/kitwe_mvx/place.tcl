# Top placement

source flow/kitwe_mvx/setup.tcl
load_design SS $build_dir/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep repair off the encoder-core nets
# Each runs from a partition pin to the die pin right over it, but estimates lead it round the partition, whose abstract closes every layer, and would buffer it in the band.
set_dont_touch [get_nets {enc*}]

# Spread the top's own cells for wire length alone
global_placement -density $place_density

# Stitch the chains by location, never mixing clocks
set core_flops [scan_flops core_clk]
set noc_flops [scan_flops noc_clk]
foreach {clock flops chains} [list core_clk $core_flops $core_chains noc_clk $noc_flops $noc_chains] {
  set ordered [order_in_stripes $flops [llength $chains] $scan_band]
  foreach chain $chains flops_of_chain $ordered {
    stitch_chain $flops_of_chain "scan_in\[$chain\]" "scan_out\[$chain\]"
    puts "scan: chain $chain on $clock holds [llength $flops_of_chain] flops"
  }
}
if {[llength $core_flops] + [llength $noc_flops] != [llength [scan_flops]]} {
  error "scan: [expr {[llength [scan_flops]] - [llength $core_flops] - [llength $noc_flops]}] scan flops belong to neither clock"
}

# Place again for timing with the chains in
# The placer's own buffering is not kept, so that the repairs below add only what the limits and the paths need.
global_placement -timing_driven -skip_initial_place -keep_resize_below_overflow 0 -density $place_density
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
