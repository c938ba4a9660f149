# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own cells
# The widths of the M5, M6 and M7 straps are named once, because the north rows' VSS strap below is drawn and cut to match them.
set m5_strap_width 0.12
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m7_strap_width 0.544
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch 5.4 -offset 0.513

# Straps on M7 in the band and the channels
# They stay sparse to leave M7 tracks for the top's signals, and the partition grid below replaces them over the partitions.
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing 0.192 -pitch 10.8 -offset 1.0

# Mesh on M8 and M9
# M8 and M9 carry power only, so their straps are as wide as the layers allow and 6 um apart for each rail.
# Every 16 um bump pad then covers straps of its own rail wherever the bump array falls.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 and M8 to M9 cuts wider than the tool's default, which breaks the kit's via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 strap pins from dense M7 straps
# M7 carries none of the top's signals over a partition, and each partition draws about 87 mW through these cuts.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells kitwe_part
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 -offset 0.3
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# Cross the line-store banks with dense M5 straps
# Each bank draws about 6 mW through the M4 supply stripes that the M5 straps cross over its 16.7 um width.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x128 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.555 -pitch 1.35 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Cross the NoC buffers with dense M5 straps
# Only two core straps of each rail cross a buffer's 8.4 um width, and their few cuts to M6 made the worst drop of the band.
# The grid has no halo, so that the core straps and their vias to the rows next to the buffer stay. Its straps start 1 um inside the pin edge.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid buffers -layer M5 -width 0.12 -spacing 0.555 -pitch 1.35 -offset 1.0
add_pdn_connect -grid buffers -layers {M4 M5}
add_pdn_connect -grid buffers -layers {M5 M6}

pdngen

# Clip the M7 supply shapes to the die
# The core grid's M7 stubs in the south port-buffer rows start on the bottom rail, 9 nm past the die's edge, which the router marks.
set block [ord::get_db_block]
set die [$block getDieArea]
set outside {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} { lappend outside [list $swire $box] }
    }
  }
}
foreach item $outside {
  lassign $item swire box
  set layer [$box getTechLayer]
  set type [$box getWireShapeType]
  set corners [list [$box xMin] [expr {max([$box yMin], [$die yMin])}] [$box xMax] [expr {min([$box yMax], [$die yMax])}]]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer {*}$corners $type
}
puts "grid: [llength $outside] M7 supply shapes clipped to the die"

# Lay a VSS strap on M6 across the north port-buffer rows
# The M6 pattern's last VSS strap there falls on the partitions' edge, where the partitions' grid leaves a 32 nm sliver that takes
# no cut from M5, so the rows reached VSS only along their rails (9.6% drop in build G). The grid generator lays no further strap
# inside the rows, so this strap is drawn one spacing above the rows' VDD strap and joined to the rows' M5 VSS straps and to the
# M7 VSS straps over them with the same cut arrays that the generator uses elsewhere.
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set m7 [[ord::get_db_tech] findLayer M7]
set vss [$block findNet VSS]
set vdd [$block findNet VDD]
set die_width [$die xMax]
set units [$block getDbUnitsPerMicron]
set rows_bottom [expr {[$die yMax] - round($port_rows * $row_height * $units)}]
set m6_spacing [expr {round($m6_strap_spacing * $units)}]
set m6_width [expr {round($m6_strap_width * $units)}]
set m5_width [expr {round($m5_strap_width * $units)}]
set m7_width [expr {round($m7_strap_width * $units)}]
set vdd_top 0
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m6} continue
    if {[$box xMin] == [$die xMin] && [$box xMax] == $die_width && [$box yMin] >= $rows_bottom} { set vdd_top [expr {max($vdd_top, [$box yMax])}] }
  }
}
if {$vdd_top == 0} { error "grid: no full VDD strap on M6 in the north port-buffer rows" }
set strap_bottom [expr {$vdd_top + $m6_spacing}]
set strap_top [expr {$strap_bottom + $m6_width}]
if {$strap_top > [$die yMax] - $m6_spacing} { error "grid: no room for the north VSS strap on M6 ($strap_bottom to $strap_top, die top [$die yMax])" }
set strap_middle [expr {($strap_bottom + $strap_top) / 2}]

# Take the cut arrays that the generator made for a core M5 strap and for a core M7 strap across a core M6 strap
proc grid_find_cut {net bottom top width height} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} continue
      if {[[$via getBottomLayer] getName] ne $bottom || [[$via getTopLayer] getName] ne $top} continue
      if {[$box xMax] - [$box xMin] == $width && [$box yMax] - [$box yMin] == $height} { return $via }
    }
  }
  error "grid: no $bottom to $top cut array of $width x $height on [$net getName] to copy"
}
set cut56 [grid_find_cut $vss M5 M6 $m5_width $m6_width]
set cut67 [grid_find_cut $vss M6 M7 $m7_width $m6_width]

set swire [lindex [$vss getSWires] 0]
odb::dbSBox_create $swire $m6 [$die xMin] $strap_bottom $die_width $strap_top STRIPE
set cuts 0
foreach item [list [list $m5 $m5_width $cut56] [list $m7 $m7_width $cut67]] {
  lassign $item layer width cut
  set centres {}
  foreach wire [$vss getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$box xMax] - [$box xMin] != $width || [$box yMin] > $strap_bottom || [$box yMax] < $strap_top} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  foreach x [lsort -integer -unique $centres] {
    odb::dbSBox_create $swire $cut $x $strap_middle STRIPE
    incr cuts
  }
}
if {$cuts == 0} { error "grid: the north VSS strap on M6 has no cuts" }
puts [format "grid: north VSS strap on M6 at %.3f to %.3f um with %d cut arrays" \
  [expr {$strap_bottom / double($units)}] [expr {$strap_top / double($units)}] $cuts]
