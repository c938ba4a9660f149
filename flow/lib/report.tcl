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
