# Partition clock tree

source flow/kitwe_part/setup.tcl
load_design SS $build_dir/placed.odb

# Build the tree on the register tree buffers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the constraints again so that the port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_stage clock $report_dir

# Repair setup, then hold with room for the slack lost in flat timing at the top
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
estimate_parasitics -placement
report_stage clock_repaired $report_dir

write_db $build_dir/clocked.odb
write_def $build_dir/clocked.def
