# Top settings

set design kitwe_mvx
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/$design"}]
set part_dir [expr {[info exists ::env(FLOW_PART_BUILD)] ? $::env(FLOW_PART_BUILD) : "build/kitwe_part"}]
set report_dir $build_dir/reports
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth.v"}]
set sdc_file constraints/$design.func.sdc
set vts {RVT LVT}
set macros {fakeram_256x128 fakeregfile_128x64}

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
set band_rows 330
set part_channel 11.664
set macro_halo 2.0
set noc_zone 30.0
set pair_channel 30.0

# Scan
set core_chains {32 33 34}
set noc_chains {35}
set scan_band 10.0
set sync_patterns {*sync_stage0*}

# Placement
set place_density 0.60

# Read the corner's views, the partition abstract and the database or netlist of the stage before
proc load_design {corner from} {
  global design vts macros netlist sdc_file part_dir
  if {$from eq "netlist"} {
    read_kit $corner $vts $macros
    read_lef $part_dir/kitwe_part.lef
    read_liberty $part_dir/kitwe_part_$corner.lib
    read_verilog $netlist
    link_design $design
  } else {
    read_db $from
    read_kit_liberty $corner $vts $macros
    read_liberty $part_dir/kitwe_part_$corner.lib
  }
  read_sdc $sdc_file
  set_kit_wire_rc
  set_dont_use $::kit_dont_use
}
