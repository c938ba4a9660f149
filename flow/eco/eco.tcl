# Kit-update ECO of a level

source flow/$::env(FLOW_LEVEL)/setup.tcl
source flow/eco/lib.tcl
set update_dir $::env(ECO_UPDATE)

# Read the frozen layout with every threshold's views
# The frozen design may hold SLVT registers, which must be timed before they are swapped.
if {"SLVT" ni $vts} { lappend vts SLVT }
load_design {SS FF} $build_dir/frozen.odb

# Add the SLVT cells where the frozen layout has none
# The update bans only SLVT registers and latches, and the repair needs the faster gates to win back the extra wire capacitance.
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $kit_lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
write_def $build_dir/frozen.def

# Time the frozen layout on the kit's extraction rules, then on the kit update's
# Connection faults only warn here, because a test copy with planted cells has pins that no wire reaches yet.
time_with_rules $kit_dir/rcx_patterns.rules $build_dir/frozen.spef frozen $report_dir {slow fast} -allow_connection_faults
time_with_rules $update_dir/rcx_patterns.rules $build_dir/frozen_update.spef frozen_update $report_dir {slow fast} -allow_connection_faults

# Bar the banned cells and estimate wires with the kit update's values
lassign [read_kit_update $update_dir] banned replacements
set_dont_use $banned
source $update_dir/layer_rc.tcl
set_wire_rc -clock -layer M5
set found [banned_instances $banned]
puts "eco: [tcl::mathop::+ 0 {*}[dict values $found]] banned instances in the frozen layout"

# Swap the banned instances, place the new cells among the held ones and route their nets again
remove_fillers
set frozen_places [placement_snapshot]
global_route -start_incremental
set swapped [swap_banned $banned $replacements]

# Size up the top's port buffers on the core outputs that the ECO partition leaves within 10 ps
# Only the top's buffer on these outputs can take back what the partition's own ECO lost, and the rows beside it are mostly free.
if {$design eq "kitwe_mvx"} {
  set block [ord::get_db_block]
  set sized {}
  set outputs [get_ports {enc*_rsp_valid* enc*_rsp_data* enc*_req_ready* enc*_cmt_ready}]
  foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 3000 -endpoint_path_count 1 -slack_max 10] {
    set net [[$block findBTerm [get_full_name [get_property $path endpoint]]] getNet]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$buffer getMaster] getName] ne "BUFx2_ASAP7_75t_R"} continue
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
      $buffer setPlacementStatus PLACED
      lappend sized [$buffer getName]
    }
  }
  puts "eco: [llength $sized] port buffers sized up from BUFx2 to BUFx4"
  set swapped [concat $swapped $sized]
}
route_changes $swapped $frozen_places $report_dir/route_drc.rpt -congestion_report_file $report_dir/congestion.rpt
time_with_rules $update_dir/rcx_patterns.rules $build_dir/swapped.spef swapped $report_dir {slow fast}

# Repair setup, hold and slew on the kit update's extraction with allowed cells
# The partition aims 20 ps past zero, because the top reads its outputs against the top's own registers and found
# them up to 29 ps later after an ECO that closed the partition alone with 5 ps.
set eco_setup_margin [expr {$design eq "kitwe_part" ? 20 : 5}]
if {![file exists tools/hooks/eco_repair.tcl]} { error "eco: no repair hook" }
run_hook eco_repair
report_changes $frozen_places $report_dir/eco.changes
report_row_space eco $report_dir

# Mend the router's last markers
mend_route_markers "eco"
run_hook route_check

# Fill every row gap and join the supplies
set fillers [filler_masters]
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
set left [banned_instances $banned]
if {[dict size $left] > 0} { error "eco: banned instances remain: $left" }

# Write the database, layout and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build_dir/final.v

# Extract the routed wires on the kit update's rules for the hand-off
time_with_rules $update_dir/rcx_patterns.rules $build_dir/final.spef final $report_dir {slow fast}
