# Top constraints, scan shift mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# noc_clk
create_clock -name noc_clk -period 10000 [get_ports noc_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold 8 [get_clocks noc_clk]

# Test pins
# Shift holds scan_en and test_mode high for its whole length, so both are constants here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
set core_inputs [get_ports {enc*_req_valid* enc*_req_data* enc*_rsp_ready* enc*_cmt_valid enc*_cmt_data*}]
set core_outputs [get_ports {enc*_req_ready* enc*_rsp_valid* enc*_rsp_data* enc*_cmt_ready}]
set noc_inputs [get_ports -filter "direction == input" m_axi_*]
set noc_outputs [get_ports -filter "direction == output" m_axi_*]
set resets [get_ports {core_rst_n noc_rst_n}]
set core_scan_bits [lmap chain [lsearch -all [lrepeat 35 x] x] { format "scan_in\[%d\]" $chain }]
set core_scan_inputs [get_ports $core_scan_bits]
set core_scan_outputs [get_ports [string map {scan_in scan_out} $core_scan_bits]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk noc_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [concat $core_inputs $noc_inputs $resets $core_scan_inputs [get_ports {scan_in[35] scan_en test_mode}]]
set_load 4 [concat $core_outputs $noc_outputs [get_ports {scan_out[*]}]]

# Port delays
set core_outside [at_mean_arrival core_clk]
set noc_outside [at_mean_arrival noc_clk]

# Functional ports
set_input_delay {*}$core_outside -max 400 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$noc_outside -max 500 $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs
set_output_delay {*}$noc_outside -max 500 $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs

# Scan chains
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$noc_outside -max 3000 [get_ports {scan_in[35]}]
set_input_delay {*}$noc_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$noc_outside -max 3000 [get_ports {scan_out[35]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[35]}]

# Resets
# The tester holds both resets released for the whole shift, because a reset would clear the chains, so they are constants here.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports noc_rst_n]
set_input_delay -clock core_clk -max 3000 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock noc_clk -max 3000 [get_ports noc_rst_n]
set_input_delay -clock noc_clk -min 0 [get_ports noc_rst_n]

# Clock crossings
# Gray pointers and burst control cross only into the first stage of a two-stage synchronizer.
# Bound them to the shorter period so that the bits of a pointer land within one receiving cycle, and drop hold because the first stage may resolve late by design.
set sync_inputs [get_pins *sync_stage0*/D]
set core_sync_inputs [lmap pin [all_registers -clock core_clk -data_pins] { if {$pin ni $sync_inputs} continue; set pin }]
set noc_sync_inputs [lmap pin [all_registers -clock noc_clk -data_pins] { if {$pin ni $sync_inputs} continue; set pin }]
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to $noc_sync_inputs
set_max_delay 714 -ignore_clock_latency -from [get_clocks noc_clk] -to $core_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $noc_sync_inputs
set_false_path -hold -from [get_clocks noc_clk] -to $core_sync_inputs

# Flip-flop FIFO storage
# Each entry is written on one clock and read through a mux on the other, and it is read only after its Gray write pointer has crossed.
# Bound it like the pointers so that the data lands no later than the pointer that announces it, and drop hold for the same reason.
set fifo_entries [get_cells *_fifo.entry*]
set core_fifo_entries [lmap cell [all_registers -clock core_clk -cells] { if {$cell ni $fifo_entries} continue; set cell }]
set noc_fifo_entries [lmap cell [all_registers -clock noc_clk -cells] { if {$cell ni $fifo_entries} continue; set cell }]
set_max_delay 714 -ignore_clock_latency -from $core_fifo_entries -to [get_clocks noc_clk]
set_max_delay 714 -ignore_clock_latency -from $noc_fifo_entries -to [get_clocks core_clk]
set_false_path -hold -from $core_fifo_entries -to [get_clocks noc_clk]
set_false_path -hold -from $noc_fifo_entries -to [get_clocks core_clk]
