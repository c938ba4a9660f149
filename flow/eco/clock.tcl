# Kit-update ECO: partition clock branches of the top

source flow/kitwe_mvx/setup.tcl
source flow/eco/lib.tcl
set update_dir $::env(ECO_UPDATE)
if {"SLVT" ni $vts} { lappend vts SLVT }
load_design {SS FF} $build_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [read_kit_update $update_dir] banned replacements
set_dont_use $banned
source $update_dir/layer_rc.tcl
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef $build_dir/final.spef
source flow/kitwe_mvx/balance.tcl
set estimate {}
set routed 0
set pin_drivers [dict create]

# Read each partition's core-port and latest arrivals through both levels from the flat measurement of the ECO levels
# The wider wires of the update slow both trees, so the branches that the frozen trim delayed now come too late.
set log [read [open $report_dir/eco_insertion/func_SS.log]]
set parts {u_part0 u_part1 u_part2 u_part3}
foreach part $parts {
  if {![regexp "arrival $part,port +sinks +\\d+ min +(\[-0-9.\]+) max +(\[-0-9.\]+) mean" $log -> low high]} {
    error "eco clock: no core-port arrivals of $part in the flat measurement"
  }
  if {![regexp "arrival $part +sinks +\\d+ min +\[-0-9.\]+ max +(\[-0-9.\]+) mean" $log -> latest]} {
    error "eco clock: no latest arrival of $part in the flat measurement"
  }
  dict set measured $part [list $low $high $latest]
}

# Take each late branch back into the window with its sinks under the cap
# The pin's own buffer stays as it is, so that the edge into the partition keeps its shape.
lassign $port_window window_low window_high
set frozen_places [placement_snapshot]
set changed {}
foreach part $parts {
  lassign [dict get $measured $part] low high latest
  set shift [expr {min(($window_low + $window_high) / 2.0 - ($low + $high) / 2.0, $insertion_cap - $latest)}]
  puts [format "eco clock: %s core-port registers %.1f to %.1f ps, latest sink %.1f ps, shift %+.1f ps" $part $low $high $latest $shift]
  if {abs($shift) < $trim_least} continue

  set pin [$block findITerm $part/core_clk]
  set start [clock_arrival_at $part/core_clk]
  set aim [expr {$start + $shift}]

  # Remove the frozen trim's delay stages ahead of the pin's buffer while the branch is early
  set driver ""
  foreach iterm [[$pin getNet] getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq ""} { error "eco clock: no driver on the clock net of $part" }
  while {[clock_arrival_at $part/core_clk] > $aim + $trim_least} {
    set feed [[$driver findITerm A] getNet]
    set stage ""
    foreach iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { set stage [$iterm getInst] } }
    if {$stage eq "" || ![string match clkbuf_trim_* [$stage getName]]} break
    set upstream [[$stage findITerm A] getNet]
    foreach iterm [net_loads $feed] {
      $iterm disconnect
      $iterm connect $upstream
    }
    puts "eco clock: removed [$stage getName]"
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $feed
  }
  lappend changed [$driver getName]
  dict set pin_drivers $part [list $driver $aim]

  # Add delay stages ahead of the pin's buffer while the branch is early, as the frozen trim does
  # Removing a whole stage can take a late branch up to 20 ps past its aim, so such a branch gets a stage back.
  set box [$pin getBBox]
  set north [expr {[$box yMin] > [[$block getDieArea] yMax] / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu + ($north ? -$trim_offset : $trim_offset)}]
  set next [$driver findITerm A]
  set stage_sizes [threshold_twins $sizes]
  set stage_count 0
  while {[clock_arrival_at $part/core_clk] < $aim - $trim_least && $stage_count < 8} {
    set buffer [insert_clock_buffer [$next getNet] [list $next] $delay_buffer clkbuf_eco_${part}_$stage_count $x $y]
    incr stage_count
    lappend changed [$buffer getName]
    size_to_aim $buffer [list $part/core_clk] $aim $stage_sizes
    set next [$buffer findITerm A]
  }
  puts [format "eco clock: %s clock pin %.1f ps -> %.1f ps, aim %.1f ps" $part $start [clock_arrival_at $part/core_clk] $aim]
}

# Legalize the sized buffers, route their nets again and repair on the update's extraction
# The core_clk scan inputs are aimed 60 ps tighter for the repair only, as in the frozen trim, because flat timing counts them from a later mean.
remove_fillers
global_route -start_incremental
route_changes $changed $frozen_places $report_dir/route_drc.rpt -congestion_report_file $report_dir/congestion.rpt

# Choose each early branch's pin buffer on the routed and extracted branch
# Removing a whole stage moves a branch by 15 to 20 ps, and the core-port registers spread over about 21 ps of the
# 30 ps window, so the pin's buffer takes the rest: the threshold and size of its own, one size below and one above,
# whichever brings the pin closest to its aim. A change of threshold keeps the cell's outline and pins, and so its wires.
extract_with_rules $update_dir/rcx_patterns.rules $build_dir/clock_routed.spef
set resized {}
dict for {part facts} $pin_drivers {
  lassign $facts driver aim
  set master [[$driver getMaster] getName]
  if {![regexp {^BUFx(\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} { error "eco clock: pin buffer $master of $part is no BUFx cell" }
  set rank [lsearch -exact $sizes BUFx${drive}_ASAP7_75t_R]
  if {$rank < 0} { error "eco clock: pin buffer $master of $part is not among the trim sizes" }
  set candidates [threshold_twins [lrange $sizes [expr {max(0, $rank - 1)}] [expr {$rank + 1}]]]
  set before [clock_arrival_at $part/core_clk]
  set offset [size_to_aim $driver [list $part/core_clk] $aim $candidates]
  set chosen [[$driver getMaster] getName]
  puts [format "eco clock: %s pin buffer %s -> %s, clock pin %.1f ps -> %.1f ps from the aim" $part $master $chosen [expr {$before - $aim}] $offset]
  if {![same_pins [[ord::get_db] findMaster $master] [$driver getMaster]]} { lappend resized [$driver getName] }
}
if {[llength $resized] > 0} {
  set before_sizing [placement_snapshot]
  global_route -start_incremental
  route_changes $resized $before_sizing $report_dir/route_drc_sized.rpt
}
set eco_setup_margin 5
set scan_bits [lmap chain [lsearch -all [lrepeat 35 x] x] { format "scan_in\[%d\]" $chain }]
proc repair_with_scan_aim {} {
  set_input_delay {*}[at_mean_arrival core_clk] -max 110 [get_ports $::scan_bits]
  run_hook eco_repair
  read_sdc $::sdc_file
}
repair_with_scan_aim

# Delay the clock of each top register that still misses setup, by a buffer of its own on its clock pin
# The registers that the repair cannot close capture from a late leaf of the top's tree on an early one (in the
# first ECO of this top, the line-store bank registers at 646.8 ps into the scoreboard's parity bits at 533.8 ps), and
# their own outgoing paths have far more slack than they miss by. The delay aims at the miss and the margin; a register
# whose outgoing setup slack could not give that much keeps its clock. The hold repair that follows takes care of the
# paths into the register, which the delay shortens.
extract_with_rules $update_dir/rcx_patterns.rules $build_dir/clock_repaired.spef
set skewed {}
set skew_sizes [threshold_twins {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R}]
set misses [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max $eco_setup_margin -sort_by_slack]
foreach path $misses {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![regexp {^(.+)/[^/]+$} $endpoint -> name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set miss [expr {$eco_setup_margin - [get_property $path slack] + 3.0}]
  set out [lindex [find_timing_paths -path_delay max -scenes slow -from [get_pins $name/CLK] -sort_by_slack] 0]
  set room [expr {$out eq "" ? 1e9 : [get_property $out slack] - $eco_setup_margin}]
  if {$room < $miss} {
    puts [format "eco clock: %s misses by %.1f ps, but its own paths have %.1f ps; its clock stays" $name $miss $room]
    continue
  }
  set start [clock_arrival_at $name/CLK]
  set aim [expr {$start + $miss}]
  lassign [$inst getLocation] x y
  set next $clock_pin
  set count 0
  while {[clock_arrival_at $name/CLK] < $aim - $trim_least && $count < 3} {
    set buffer [insert_clock_buffer [$next getNet] [list $next] $delay_buffer clkbuf_skew_[llength $skewed]_$count \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    size_to_aim $buffer [list $name/CLK] $aim $skew_sizes
    lappend changed [$buffer getName]
    lappend skewed [$buffer getName]
    set next [$buffer findITerm A]
    incr count
  }
  puts [format "eco clock: %s clock %.1f ps -> %.1f ps (miss %.1f ps, own paths %.1f ps)" $name $start [clock_arrival_at $name/CLK] $miss $room]
}
if {[llength $skewed] > 0} {
  set before_skew [placement_snapshot]
  global_route -start_incremental
  route_changes $skewed $before_skew $report_dir/route_drc_skew.rpt
  repair_with_scan_aim
}
puts "eco clock: [llength $skewed] buffers delay the clocks of late capture registers"

# Mend the router's last markers
mend_route_markers "eco clock"
run_hook route_check

# Fill every row gap and join the supplies
set fillers [filler_masters]
filler_placement $fillers
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
set left [banned_instances $banned]
if {[dict size $left] > 0} { error "eco clock: banned instances remain: $left" }

# Write the database, layout and netlist again
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $build_dir/final.v
time_with_rules $update_dir/rcx_patterns.rules $build_dir/final.spef final $report_dir {slow fast}
