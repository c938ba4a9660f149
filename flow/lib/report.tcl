# Stage reports

# Sum up setup and hold slack per clock, in ps, and print it with the cell area
proc report_stage {stage report_dir} {
  file mkdir $report_dir
  set out [open $report_dir/$stage.summary w]
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    foreach side {max min} {
      set worst ""
      set total 0.0
      set failing 0
      set paths [find_timing_paths -path_delay $side -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$slack eq "INF" || $slack eq ""} continue
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
      }
      if {$worst eq ""} { set worst NA }
      set check [dict get {max setup min hold} $side]
      set line [format "%s %s %s wns %s tns %.1f failing %d endpoints %d" $stage $clock $check $worst $total $failing [llength $paths]]
      puts $line
      puts $out $line
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![string match TAPCELL* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set line [format "%s cells %d cell_area %.1f macro_area %.1f core_area %.1f" $stage $cells $cell_area $macro_area $core_area]
  puts $line
  puts $out $line
  close $out
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/$stage.hold.rpt
}

# Apply the tool's own settings for a step, where the tools folder has some
proc run_hook {step} {
  set file tools/hooks/$step.tcl
  if {[file exists $file]} {
    puts "hook: $file"
    uplevel #0 [list source $file]
  }
}

# Give setup and hold slack in ps for each named scene
proc report_scenes {stage report_dir scenes} {
  set out [open $report_dir/$stage.summary a]
  foreach scene $scenes {
    foreach side {max min} {
      set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $scene] 0] slack]
      set failing [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
      set line [format "%s %s %s wns %s tns %.1f failing %d" $stage $scene [dict get {max setup min hold} $side] $worst $total [llength $failing]]
      puts $line
      puts $out $line
    }
  }
  close $out
}

# Compare the clock arrival at the encoder-core port registers and the SRAMs with the mean of every register
proc report_clock_arrival {stage report_dir core_inputs core_outputs} {
  set port_cells {}
  foreach pin [concat [get_fanout -from $core_inputs -endpoints_only] [get_fanin -to $core_outputs -startpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {$cell ne "" && [get_property $cell is_sequential]} { dict set port_cells [get_name $cell] 1 }
  }
  set out [open $report_dir/$stage.clock w]
  dict for {scene pins} [::clock_arrival::sinks core_clk] {
    set all {}
    set ports {}
    dict for {pin time} $pins {
      lappend all $time
      if {[dict exists $port_cells [get_name [get_cells -of_objects $pin]]]} { lappend ports $time }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set lines {}
    lappend lines [format "%s %s registers %d mean %.1f from %.1f to %.1f" $stage $scene [llength $all] $mean \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
    lappend lines [format "%s %s port_registers %d from %.1f to %.1f, %+.1f to %+.1f from the mean" $stage $scene [llength $ports] \
      [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
      [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
    foreach sram [get_cells -hierarchical *u_macro] {
      with_output_to_variable text [list report_arrival -scene $scene -digits 1 [get_pins [get_name $sram]/clk]]
      if {[regexp {\(core_clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
        lappend lines [format "%s %s sram %s rise %.1f to %.1f" $stage $scene [get_name $sram] $early $late]
      }
    }
    foreach line $lines {
      puts $line
      puts $out $line
    }
  }
  close $out
}

# Give the share of the row area that no cell covers
proc report_row_space {stage report_dir} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set line [format "%s row_area %.1f free %.1f%%" $stage [expr {$row_area / $dbu / $dbu}] [expr {100.0 * (1 - $cell_area / $row_area)}]]
  puts $line
  set out [open $report_dir/$stage.summary a]
  puts $out $line
  close $out
}
