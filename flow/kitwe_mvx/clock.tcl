# Top clock tree

source flow/kitwe_mvx/setup.tcl
load_design {SS FF} $build_dir/placed.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM and partition clock pins off their clocks while the tree is built
# The tree builder would otherwise put them on a macro tree of their own, balanced apart from the registers.
set sram_clocks {}
set part_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk core_clk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$master getName] eq "kitwe_part"} {
      lappend part_clocks $iterm
    } else {
      lappend sram_clocks $iterm [$net getName]
    }
    $iterm disconnect
  }
}
puts "clock: [llength $part_clocks] partition and [expr {[llength $sram_clocks] / 2}] SRAM clock pins held back"

# Build the register trees of both clocks
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Give the clock port that a clock net descends from
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Find the leaf buffers of each clock, which drive register clock pins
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
  dict lappend leaves [clock_source $net] [$driver getInst] [lrange [$driver getAvgXY] 1 2]
}

# Drive each SRAM clock pin from a copy of the nearest leaf buffer of its own clock
set sram_copies {}
# An SRAM clock pin loads about as much as 55 register clock pins, so sharing a leaf would slow that leaf's edges.
set index 0
foreach {pin clock} $sram_clocks {
  set sram [$pin getInst]
  lassign [lrange [$pin getAvgXY] 1 2] x y
  set best ""
  set best_distance 1e12
  foreach {leaf place} [dict get $leaves $clock] {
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
  set box [$sram getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
  $copy setLocation [expr {$x + $side * round(($macro_halo + 1.0) * $dbu)}] $y
  $copy setPlacementStatus PLACED
  puts [format "clock: %s/%s on a copy of %s, %.1f um from its pin" [$sram getName] [[$pin getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  if {$clock eq "core_clk"} { lappend sram_copies $copy [$sram getName]/[[$pin getMTerm] getName] }
  incr index
}
run_hook clock_repair

source flow/kitwe_mvx/balance.tcl

# Drive the partitions through a buffered H from the middle of the band to a buffer in front of each clock pin
# Repeaters every 70 um or so keep this branch made of cells like the register tree, so that both scale alike between corners.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set port_net [$block findNet core_clk]
set register_root [net_loads $port_net]
if {[llength $register_root] != 1} { error "clock: expected one register tree root on core_clk, found [llength $register_root]" }
set trunk [insert_clock_buffer $port_net {} BUFx12_ASAP7_75t_R clkbuf_part_trunk $middle_x $middle_y]
set trunk_net [[$trunk findITerm Y] getNet]
set part_pins {}
set part_locals {}
set part_nodes {}
foreach side {west east} {
  set pins {}
  foreach pin $part_clocks {
    if {([lindex [$pin getAvgXY] 1] < $middle_x * $dbu) == ($side eq "west")} { lappend pins $pin }
  }
  set node_x [expr {[lindex [[lindex $pins 0] getAvgXY] 1] / double($dbu)}]
  set arm [insert_clock_buffer $trunk_net {} BUFx12_ASAP7_75t_R clkbuf_part_arm_$side [expr {($middle_x + $node_x) / 2}] $middle_y]
  set node [insert_clock_buffer [[$arm findITerm Y] getNet] {} BUFx12_ASAP7_75t_R clkbuf_part_node_$side $node_x $middle_y]
  set side_pins {}
  foreach pin $pins {
    lassign [lrange [$pin getAvgXY] 1 2] x y
    set inward [expr {$y > $middle_y * $dbu ? -4.0 : 4.0}]
    set local [insert_clock_buffer [[$node findITerm Y] getNet] {} BUFx12_ASAP7_75t_R clkbuf_part_[[$pin getInst] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu) + $inward}]]
    $pin connect [[$local findITerm Y] getNet]
    lappend part_pins [[$pin getInst] getName]/core_clk
    lappend side_pins [[$pin getInst] getName]/core_clk
    lappend part_locals $local
  }
  lappend part_nodes $node $side_pins
}
estimate_parasitics -placement

# Balance the branches on placement estimates
set estimate {estimate_parasitics -placement}
set routed 0
balance_clock_branches $sram_copies

# Read the constraints again so that the port budgets count from the mean arrival of the built tree
read_sdc $sdc_file
estimate_parasitics -placement
report_stage clock $report_dir
report_scenes clock $report_dir {slow fast}

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin 4
detailed_placement
check_placement
estimate_parasitics -placement
report_stage cts $report_dir
report_scenes cts $report_dir {slow fast}
foreach pin $part_pins { puts [format "clock: %s at %.1f ps" $pin [clock_arrival_at $pin]] }

write_db $build_dir/cts.odb
