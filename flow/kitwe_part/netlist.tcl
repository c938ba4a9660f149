# Partition netlist

source flow/kitwe_part/setup.tcl
set stage placed
if {[info exists ::env(NETLIST_STAGE)]} {
  set stage $::env(NETLIST_STAGE)
}
load_design SS $build_dir/$stage.odb

# Write the netlist of the stage
# Tap cells have no signal pins and no function, so they are left out.
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $build_dir/$stage.v
