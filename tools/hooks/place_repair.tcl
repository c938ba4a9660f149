# Repair settings at placement

# Buffer the test pins too, which sit under case analysis and would otherwise keep all their loads.
repair_design -case_ports

# Spend more area on period and close every end that can still be met, because the partition is sized with room to spare.
set_opt_config -area_per_period 20 -close_reachable 1
