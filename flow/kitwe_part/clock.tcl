# Partition clock tree

source flow/kitwe_part/setup.tcl
load_design {SS FF} $build_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock while the tree is built
# The tree builder would otherwise put the SRAMs on a macro tree of their own, balanced apart from the registers that they exchange data with.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

# Build the register tree
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Find the leaf buffers, which drive register clock pins
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0} continue
  lappend leaves [$driver getInst] [lrange [$driver getAvgXY] 1 2]
}

# Drive each SRAM clock pin from a copy of the nearest leaf buffer, on the same parent net
# An SRAM clock pin loads about as much as 55 register clock pins, so sharing a leaf would slow that leaf's edges.
set index 0
foreach pin $sram_clocks {
  set sram [$pin getInst]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best ""
  set best_distance 1e12
  foreach {leaf place} $leaves {
    lassign $place leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set copy [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$index]
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  $pin connect $net
  [$copy findITerm VDD] connect [$block findNet VDD]
  [$copy findITerm VSS] connect [$block findNet VSS]

  # Put the copy just outside the halo on the pin side, for the legalizer to settle
  set box [$sram getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $copy setLocation [expr {$x + $side * round(($macro_halo + 1.0) * $dbu)}] $y
  $copy setPlacementStatus PLACED
  puts [format "clock: %s on a copy of %s, %.1f um from its pin" [$sram getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
run_hook clock_repair

# Read the constraints again so that the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage clock $report_dir
report_scenes clock $report_dir {slow fast}

# Repair setup, then hold at both corners with room for the slack lost in flat timing at the top
run_hook port_buffers
repair_timing -setup
repair_timing -hold -hold_margin 6

# Buffer each input port that still meets logic directly
# Hold repair buffers most inputs, but repairs before it merged a few port buffers into the logic behind them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer -net_name port_net
  puts "clock: buffered port [$bterm getName]"
}

# Repair again around the new port buffers, then legalize
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts $report_dir
report_scenes cts $report_dir {slow fast}
report_clock_arrival cts $report_dir [get_ports $core_input_ports] [get_ports $core_output_ports]
report_row_space cts $report_dir

write_db $build_dir/cts.odb
