# Top floorplan

source flow/kitwe_mvx/setup.tcl
load_design SS netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die from the partition outline, the port-buffer rows and the middle band
lassign [master_size kitwe_part] part_width part_height
set band_height [expr {$band_rows * $row_height}]
# One empty row lies between the port-buffer rows and each partition, because the last row's rail would cross into its abstract.
set strip_height [expr {$port_rows * $row_height}]
set edge_height [expr {$strip_height + $row_height}]
set width [expr {2 * $part_width + $part_channel}]
set height [expr {2 * ($part_height + $edge_height) + $band_height}]
puts [format "floorplan: partitions %.3f x %.3f um, port rows %.3f um, band %.3f um, die %.3f x %.3f um, aspect %.2f" \
  $part_width $part_height $strip_height $band_height $width $height [expr {$width / $height}]]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Place the partitions behind the port-buffer rows on their own cores' edges
# The south pair is mirrored about the x axis so that its core pins face south.
set parts [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kitwe_part"} continue
  $inst getName
}]]
if {[llength $parts] != 4} { error "floorplan: expected 4 partitions, found [llength $parts]" }
set east_x [expr {$part_width + $part_channel}]
set north_y [expr {$height - $edge_height - $part_height}]
place_macro -macro_name [lindex $parts 0] -location [list 0 $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $parts 1] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $parts 2] -location [list 0 $edge_height] -orientation MX -exact
place_macro -macro_name [lindex $parts 3] -location [list $east_x $edge_height] -orientation MX -exact

# Find the SRAMs
set line_banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
set fifos [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  $inst getName
}]]
if {[llength $line_banks] != 8 || [llength $fifos] != 2} {
  error "floorplan: expected 8 line-store banks and 2 NoC FIFOs, found [llength $line_banks] and [llength $fifos]"
}

# Stand the line-store banks upright in two groups at the ends of the band
# Each group holds two pairs, and the two banks of a pair face each other across a channel that holds their crossbar stage.
# The middle of the band stays free of banks, so that the crossbar's buses cross it on every layer.
lassign [master_size fakeram_256x128] bank_width bank_height
set band_low [expr {$edge_height + $part_height}]
set band_middle [expr {$band_low + $band_height / 2}]
set bank_y [expr {$band_middle - $bank_height / 2}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
lassign [master_size fakeregfile_128x64] fifo_width fifo_height
set west_x [expr {$noc_zone + $fifo_width + $bank_gap}]
set east_x [expr {$width - $bank_gap - 2 * $pair_width - $bank_gap}]
set pair_x [list $west_x [expr {$west_x + $pair_width + $bank_gap}] $east_x [expr {$east_x + $pair_width + $bank_gap}]]
foreach x $pair_x pair {0 1 2 3} {
  place_macro -macro_name [lindex $line_banks [expr {2 * $pair}]] -location [list $x $bank_y] -orientation MY
  place_macro -macro_name [lindex $line_banks [expr {2 * $pair + 1}]] -location [list [expr {$x + $bank_width + $bank_channel}] $bank_y] -orientation R0
}

# Place the NoC FIFOs at the west end of the band, pins toward the AXI pins
set fifo_gap [expr {($band_height - 2 * $fifo_height) / 3}]
place_macro -macro_name [lindex $fifos 0] -location [list $noc_zone [expr {$band_low + $fifo_gap}]] -orientation R0
place_macro -macro_name [lindex $fifos 1] -location [list $noc_zone [expr {$band_low + 2 * $fifo_gap + $fifo_height}]] -orientation R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep cells out of the SRAM halos
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "kitwe_part"} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# Keep the band's cells off the partitions' inner edges
foreach name $parts {
  set box [[$block findInst $name] getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]
  } else {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]
  }
}

# Cut the rows around the macros and insert taps
# Rows in the 12 um channel between two partitions are dropped, so the channel carries only the clock trunk.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y 0 -row_min_width 14

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Give the port-buffer rows back their full width, with taps, since the cuts take off rows that only touch a partition
set strip_low [expr {round($strip_height * $dbu)}]
set strip_high [expr {round(($height - $strip_height) * $dbu)}]
set edge_low [expr {round($edge_height * $dbu)}]
set edge_high [expr {round(($height - $edge_height) * $dbu)}]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $edge_low && [$box yMin] < $edge_high} continue
  if {[$box yMax] <= $strip_low || [$box yMin] >= $strip_high} {
    dict set strip_rows [$box yMin] [list [$row getSite] [$row getOrient]]
  }
  odb::dbRow_destroy $row
}
foreach inst [$block getInsts] {
  set y [lindex [$inst getLocation] 1]
  if {[string match TAPCELL* [[$inst getMaster] getName]] && ($y < $edge_low || $y >= $edge_high)} { odb::dbInst_destroy $inst }
}
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set tap_pitch [expr {round(25.0 * $dbu)}]
set index 0
foreach y [lsort -integer [dict keys $strip_rows]] {
  lassign [dict get $strip_rows $y] site orient
  set site_width [$site getWidth]
  set sites [expr {[[$block getDieArea] xMax] / $site_width}]
  odb::dbRow_create $block port_row_$index $site 0 $y $orient HORIZONTAL $sites $site_width
  set last [expr {$sites * $site_width - [$tap_master getWidth]}]
  set step [expr {$tap_pitch / $site_width * $site_width}]
  set taps [list 0 $last]
  for {set x [expr {$index % 2 ? $step / 2 / $site_width * $site_width : $step}]} {$x < $last - $site_width} {incr x $step} {
    lappend taps $x
  }
  foreach x $taps {
    set tap [odb::dbInst_create $block $tap_master port_row_tap_${index}_$x]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
  }
  incr index
}

# Build the power grid before the pins, so that pins keep off the straps
source flow/kitwe_mvx/grid.tcl

# Place each core's pins on the die edge over the partition pin they feed
foreach part {0 1 2 3} {
  set inst [$block findInst [lindex $parts $part]]
  set edge [expr {$part < 2 ? "north" : "south"}]
  set edge_y [expr {$part < 2 ? $height : 0}]
  set count 0
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(req|rsp|cmt)_} $pin_name]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    place_pin -pin_name enc${part}_$pin_name -layer $layer -location [list $x $edge_y] -force_to_die_boundary
    incr count
  }
  puts "placed $count pins of core $part on the $edge edge"
}

# Place the clock and reset of core_clk at the middle of the north edge, over the channel
set channel_middle [expr {$part_width + $part_channel / 2}]
place_pin -pin_name core_clk -layer M7 -location [list $channel_middle $height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$channel_middle + 2.0}] $height] -force_to_die_boundary

# Place the AXI pins, noc_clk and noc_rst_n on the west edge of the band
set band_high [expr {$height - $edge_height - $part_height - 1.0}]
set band_low [expr {$band_low + 1.0}]
set noc_pins [concat noc_clk noc_rst_n [port_names {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r*}]]
spread_pins $noc_pins west $band_low $band_high {M4 M6}

# Place the test pins on the east edge of the band
spread_pins [port_names {scan_en test_mode scan_in* scan_out*}] east $band_low $band_high {M4 M6}

# Buffer every encoder-core port in the rows between the die edge and its partition
set buffers {}
foreach part {0 1 2 3} {
  set inst [$block findInst [lindex $parts $part]]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^(req|rsp|cmt)_} $pin_name]} continue
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$part < 2 ? $height - $strip_height / 2 : $strip_height / 2}]
    set name [string map {[ _ ] {}} [$net getName]]
    lappend buffers [list [insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
      -buffer_name port_buffer_$name -net_name ${name}_buffered] [expr {round($x * $dbu)}] [expr {$part < 2}]]
  }
}

# Pack the buffers into their rows, each as close under its pin as the taps and its neighbours allow
# They are then fixed, so that placement and repair leave each one where its wires are shortest.
set rows {0 {} 1 {}}
foreach row [$block getRows] {
  set box [$row getBBox]
  set north [expr {[$box yMin] > [[$block getDieArea] yMax] / 2}]
  if {[$box yMax] > round($strip_height * $dbu) && [$box yMin] < round(($height - $strip_height) * $dbu)} continue
  dict lappend rows $north [list $row [$box xMin] [$box yMin] [$box xMax]]
}
set taps {}
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set frontier {}
foreach entry [lsort -integer -index 1 $buffers] {
  lassign $entry buffer want north
  set width [[$buffer getMaster] getWidth]
  set best ""
  foreach candidate [dict get $rows $north] {
    lassign $candidate row x_low y x_high
    set x [expr {$x_low + max(0, ($want - $width / 2 - $x_low) / $site) * $site}]
    if {[dict exists $frontier $row]} { set x [expr {max($x, [dict get $frontier $row])}] }
    foreach span [expr {[dict exists $taps $y] ? [dict get $taps $y] : {}}] {
      lassign $span tap_low tap_high
      if {$x < $tap_high && $x + $width > $tap_low} { set x $tap_high }
    }
    if {$x + $width > $x_high} continue
    set cost [expr {abs($x + $width / 2 - $want)}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x $y [$row getOrient]] }
  }
  if {$best eq ""} { error "floorplan: no room for [$buffer getName] in the port-buffer rows" }
  lassign $best cost row x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  dict set frontier $row [expr {$x + $width}]
}
puts "placed [llength $buffers] port buffers"

# Keep every other cell out of the port-buffer rows along each partition
# A cell there hangs its nets across the partition, where the top has only M7 to cross it.
# The blockages fill only the gaps between the fixed buffers and taps, since the legalizer refuses a fixed cell under one.
set spans {}
foreach name $parts {
  set box [[$block findInst $name] getBBox]
  lappend spans [list [$box xMin] [$box xMax]]
}
set fixed {}
foreach inst [$block getInsts] {
  if {![string match port_buffer_* [$inst getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
}
set strip_blockages 0
foreach row [$block getRows] {
  if {![string match port_row_* [$row getName]]} continue
  set box [$row getBBox]
  set taken [expr {[dict exists $fixed [$box yMin]] ? [lsort -integer -index 0 [dict get $fixed [$box yMin]]] : {}}]
  foreach span $spans {
    lassign $span low high
    set x $low
    foreach cell $taken {
      lassign $cell cell_low cell_high
      if {$cell_high <= $low || $cell_low >= $high} continue
      if {$cell_low > $x} {
        odb::dbBlockage_create $block $x [$box yMin] $cell_low [$box yMax]
        incr strip_blockages
      }
      set x [expr {max($x, $cell_high)}]
    }
    if {$x < $high} {
      odb::dbBlockage_create $block $x [$box yMin] $high [$box yMax]
      incr strip_blockages
    }
  }
}
puts "floorplan: $strip_blockages blockages between the port buffers"

# Swap in scan flops
swap_scan_flops scan_en $sync_patterns

report_design_area
write_db $build_dir/floorplan.odb
