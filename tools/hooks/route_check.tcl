# Checks after detailed routing

# Count the markers again after the last repair, and look for opens and dangling wires, which the marker count leaves out.
detailed_route -check_only -output_drc $report_dir/route_drc.rpt -top_routing_layer $max_layer
check_wiring
