# Final views of a level

source flow/$::env(FLOW_LEVEL)/setup.tcl
load_design SS $build_dir/$final_from

# Lift the blockages of the port-buffer rows, which only kept logic out of them, so that fill closes the wells along every row
set block [ord::get_db_block]
set port_rows [lmap row [$block getRows] { expr {[string match port_row_* [$row getName]] ? [$row getBBox] : [continue]} }]
set lifted 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $port_rows {
    if {[$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax]} {
      odb::dbBlockage_destroy $blockage
      incr lifted
      break
    }
  }
}
puts "final: $lifted port-row blockages lifted"

# Fill every row gap
# The fill cells carry only the rails, so the routed wires stay as they are.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Write the database, layout and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build_dir/final.v

# Extract the routed wires for the hand-off
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
