# Partition placed netlist

source flow/kitwe_part/setup.tcl
load_design SS $build_dir/placed.odb

# Write the netlist of the placed stage
# Tap cells have no signal pins and no function, so they are left out.
write_verilog -remove_cells TAPCELL_ASAP7_75t_R $build_dir/placed.v
