# Top floorplan

source flow/kitwe_mvx/setup.tcl
load_design SS netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die from the partition outline and the middle band
lassign [master_size kitwe_part] part_width part_height
set band_height [expr {$band_rows * $row_height}]
set width [expr {2 * $part_width + $part_channel}]
set height [expr {2 * $part_height + $band_height}]
puts [format "floorplan: partitions %.3f x %.3f um, band %.3f um, die %.3f x %.3f um" $part_width $part_height $band_height $width $height]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site asap7sc7p5t
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Place the partitions against their own cores' edges
# The south pair is mirrored about the x axis so that its core pins face south.
set parts [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kitwe_part"} continue
  $inst getName
}]]
if {[llength $parts] != 4} { error "floorplan: expected 4 partitions, found [llength $parts]" }
set east_x [expr {$part_width + $part_channel}]
set north_y [expr {$height - $part_height}]
place_macro -macro_name [lindex $parts 0] -location [list 0 $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $parts 1] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $parts 2] -location [list 0 0] -orientation MX -exact
place_macro -macro_name [lindex $parts 3] -location [list $east_x 0] -orientation MX -exact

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

# Place the line-store banks upright in four pairs across the band
# Each pair faces one channel, where the crossbar stage of both banks is placed.
# The banks and FIFOs are left for place_macro to shift onto the routing tracks, since their M4 pins are reachable only on a track.
lassign [master_size fakeram_256x128] bank_width bank_height
set bank_y [expr {$part_height + ($band_height - $bank_height) / 2}]
set slot [expr {($width - $noc_zone) / 4}]
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$noc_zone + ($pair + 0.5) * $slot}]
  set west_x [expr {round(($centre - $pair_channel / 2 - $bank_width) / $width_step) * $width_step}]
  set east_bank_x [expr {$west_x + $bank_width + $pair_channel}]
  place_macro -macro_name [lindex $line_banks [expr {2 * $pair}]] -location [list $west_x $bank_y] -orientation MY
  place_macro -macro_name [lindex $line_banks [expr {2 * $pair + 1}]] -location [list $east_bank_x $bank_y] -orientation R0
}

# Place the NoC FIFOs at the west end of the band, pins toward the AXI pins
lassign [master_size fakeregfile_128x64] fifo_width fifo_height
set fifo_gap [expr {($band_height - 2 * $fifo_height) / 3}]
place_macro -macro_name [lindex $fifos 0] -location [list $noc_zone [expr {$part_height + $fifo_gap}]] -orientation R0
place_macro -macro_name [lindex $fifos 1] -location [list $noc_zone [expr {$part_height + 2 * $fifo_gap + $fifo_height}]] -orientation R0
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

# Cut the rows around the macros and insert taps
# Rows in the 12 um channel between two partitions are dropped, so the channel carries only the clock trunk.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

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
set band_low [expr {$part_height + 1.0}]
set band_high [expr {$height - $part_height - 1.0}]
set noc_pins [concat noc_clk noc_rst_n [port_names {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r*}]]
spread_pins $noc_pins west $band_low $band_high {M4 M6}

# Place the test pins on the east edge of the band
spread_pins [port_names {scan_en test_mode scan_in* scan_out*}] east $band_low $band_high {M4 M6}

# Swap in scan flops
swap_scan_flops scan_en $sync_patterns

report_design_area
write_db $build_dir/floorplan.odb
