# Top settings

set design kitwe_mvx
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set part_dir [expr {[info exists ::env(FLOW_PART_BUILD)] ? $::env(FLOW_PART_BUILD) : "build/kitwe_part"}]
set report_dir $build_dir/reports
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth.v"}]
set sdc_file constraints/$design.func.sdc
set vts {RVT LVT SLVT}
set macros {fakeram_256x128 fakeregfile_128x64}

# The kit's register-file LEF starts its M4 supply stripes 0.024 um from the signal pins, closer than M4's end-of-line spacing, so the flow reads a copy whose stripes start where its M4 obstruction does.
set macro_lefs [dict create fakeregfile_128x64 $build_dir/fakeregfile_128x64.lef]

source flow/lib/kit.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl

# Routing layers
set min_layer M2
set max_layer M7

# Sizes in um
set row_height 0.27
set width_step 0.432
# The band is 107.46 um high and holds the upright 84 um line-store banks with 11.7 um to spare above and below.
# A row count of 2 modulo 8 puts an M4 track through the inner-edge pins of the north partitions, as it does for the south ones.
set band_rows 398
set port_rows 4
set part_channel 11.664
set macro_halo 2.0
set noc_zone 30.0
set bank_channel 16.0
set bank_gap 4.0

# Scan
set core_chains {32 33 34}
set noc_chains {35}
set scan_band 10.0
set sync_patterns {*sync_stage0*}

# Placement
set place_density 0.60

# Clock tree
# The partitions' core-port registers must sit at 620 to 650 ps from the core_clk pin, as the cores' own tree does, and no sink later than 650 ps.
# The cap keeps 3 ps for the difference between these estimates and the extracted wires.
# The top's registers are balanced to the partitions' mean sink arrival, unless their latest would then pass the cap.
set port_window {620.0 650.0}
set insertion_cap 647.0
set delay_buffer BUFx4_ASAP7_75t_R
set trim_least 2.0
set trim_offset 3.0
set final_from edged.odb
set port_buffer BUFx2_ASAP7_75t_R

# Read the corner's views, the partition abstract and the database or netlist of the stage before
# The corner "SS FF" loads both as the scenes slow and fast, from a database only.
proc load_design {corner from} {
  global design vts macros netlist sdc_file part_dir
  if {$from eq "netlist"} {
    read_kit $corner $vts $macros
    read_lef $part_dir/kitwe_part.lef
    read_liberty $part_dir/kitwe_part_$corner.lib
    read_verilog $netlist
    link_design $design
  } elseif {$corner eq "SS FF"} {
    read_db $from
    read_kit_corners $vts $macros
    read_liberty -corner slow $part_dir/kitwe_part_SS.lib
    read_liberty -corner fast $part_dir/kitwe_part_FF.lib
  } else {
    read_db $from
    read_kit_liberty $corner $vts $macros
    read_liberty $part_dir/kitwe_part_$corner.lib
  }
  read_sdc $sdc_file
  set_kit_wire_rc
  set_dont_use $::kit_dont_use
  # Bar the HB delay cells, which repair at the top took as repeaters on the channel and band wires (206 ps a stage at placement).
  set_dont_use {HB*}
}
