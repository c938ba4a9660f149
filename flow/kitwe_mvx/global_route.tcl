# Top global route

source flow/kitwe_mvx/setup.tcl
load_design {SS FF} $build_dir/cts.odb
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
run_hook top_route

# Route signals on M2 to M7, and the clock trunks on M5 to M7 as their estimates assume
set_routing_layers -signal $min_layer-$max_layer -clock M5-$max_layer
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route $report_dir
report_scenes global_route $report_dir {slow fast}

# Find the clock branches that the clock stage built
source flow/kitwe_mvx/balance.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set port_net [$block findNet core_clk]
set part_pins {}
set part_locals {}
set part_nodes {}
foreach side {west east} {
  set node [$block findInst clkbuf_part_node_$side]
  set side_pins {}
  foreach iterm [net_loads [[$node findITerm Y] getNet]] {
    set local [$iterm getInst]
    foreach load [net_loads [[$local findITerm Y] getNet]] {
      lappend part_pins [[$load getInst] getName]/core_clk
      lappend side_pins [[$load getInst] getName]/core_clk
      lappend part_locals $local
    }
  }
  lappend part_nodes $node $side_pins
}
set trunk [$block findInst clkbuf_part_trunk]
set trunk_net [[$trunk findITerm Y] getNet]
while {1} {
  set loads [net_loads $trunk_net]
  if {[llength $loads] != 1 || ![string match clkbuf_delay_* [[[lindex $loads 0] getInst] getName]]} break
  set trunk_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set register_root ""
foreach iterm [net_loads [[$trunk findITerm A] getNet]] {
  if {[$iterm getInst] ne $trunk} { set register_root $iterm }
}
while {[string match clkbuf_delay_* [[$register_root getInst] getName]]} {
  set register_root [lindex [net_loads [[[$register_root getInst] findITerm Y] getNet]] 0]
}
if {[llength $part_pins] != 4 || $register_root eq ""} { error "global route: the clock branches of the clock stage were not found" }

# Balance the clock branches again on the global routes
# The placement estimates priced the clock wires about 12% slower than the routes, and not alike on the two branches.
set estimate {estimate_parasitics -global_routing}
set routed 1
speed_late_branches 30.0
balance_clock_branches {}
read_sdc $sdc_file
estimate_parasitics -global_routing
report_stage global_route_balanced $report_dir

# Bar SLVT cells from the repair on the global routes
# With every threshold open, this repair took 34.56% of the top's cells to SLVT (over the 32% limit) at the partition of 1a64578.
# The repair after detailed routing may still use them for the last few paths.
set_dont_use [get_lib_cells *_SL]

# Repair on the global routes in two rounds, rerouting only the nets that changed
# One round leaves a few late ends, because the hold buffers and legalizing move cells after the setup repair.
# Setup aims 15 ps past zero, because sign-off's extraction read the partition's routed core-port paths 4 ps worse than the flow, and detailed routes move further from the global ones.
# Each round first repairs slew and load on the routes, because a partition's output pin drives its wire into the band with no buffer of the top's own.
# Wire length alone is left to the setup repair: with no bound, repair_design buffered 3,206 long wires and lost 80 ps of setup.
# The first round also repairs slew and load with the test pins free, because sign-off's slew check covers the nets that
# their case analysis holds constant, which the repair otherwise skips (on the 1a64578 build an INVxp33 drove such a net
# over 79 um at 0.80 ns, against 0.32 ns).
foreach round {1 2} {
  global_route -start_incremental
  if {$round == 1} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -max_wire_length 1000
    read_sdc $sdc_file
  }
  repair_design -max_wire_length 1000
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
