# Repair after detailed routing

# Repair setup and hold on extracted wires, with room for the kit update's extra wire capacitance, and route the changes again.
repair_routed_timing -setup_margin 10 -hold_margin 4 \
  -extract_args [list -ext_model_file $kit_dir/rcx_patterns.rules] -route_args [list -top_routing_layer $max_layer]
