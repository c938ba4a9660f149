# Top final views

source flow/kitwe_mvx/setup.tcl
load_design SS $build_dir/routed.odb

# Fill every row gap
# The fill cells carry only the rails, so the routed wires stay as they are.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Lay a wire over each pin that meets a partition pin by abutment
# These nets need no routing, so the extractor would find no wire on them and leave them without parasitics.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stubs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} continue
  set partition_pin ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "kitwe_part"} { set partition_pin $iterm }
  }
  if {$partition_pin eq ""} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set half [expr {[$layer getWidth] / 2}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x [expr {[$box yMin] + $half}]
  $encoder addPoint $x [expr {[$box yMax] - $half}]
  $encoder end
  incr stubs
}
puts "final: $stubs abutted pins covered by a wire"

# Write the database, layout and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $build_dir/final.v

# Extract the routed wires for the hand-off
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
