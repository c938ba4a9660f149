# Flat timing across the hierarchy

source flow/lib/kit.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set out_dir [setting FLAT_OUT build/checks/flat]
set top_netlist [setting FLAT_TOP_NETLIST build/kitwe_mvx/final.v]
set part_netlist [setting FLAT_PART_NETLIST build/kitwe_part/final.v]
set top_spef [setting FLAT_TOP_SPEF build/kitwe_mvx/final.spef]
set part_spef [setting FLAT_PART_SPEF build/kitwe_part/final.spef]
set sdc_file [setting FLAT_SDC constraints/kitwe_mvx.$mode.sdc]
set judged [setting FLAT_JUDGE timing]
set tag ${mode}_$corner
set parts {u_part0 u_part1 u_part2 u_part3}
set failures 0

# Limits in ps
set insertion_limit 650.0
set port_low 620.0
set port_high 650.0
set port_spread 30.0

# Print a figure with its verdict, which counts only for the checks this run judges
proc verdict {check passed text} {
  global failures summary judged
  if {$check ni $judged} {
    set line "INFO $text ([expr {$passed ? "met" : "missed"}], judged by the $check check)"
  } else {
    set line "[expr {$passed ? "PASS" : "FAIL"}] $text"
    if {!$passed} { incr failures }
  }
  puts $line
  puts $summary $line
  flush stdout
}

proc note {text} {
  global summary
  puts "INFO $text"
  puts $summary "INFO $text"
  flush stdout
}

# Stop with a code of its own when an input or a figure is missing
proc give_up {text} {
  puts "ERROR flat_timing: $text"
  exit 2
}

proc run {} {
  global mode corner out_dir top_netlist part_netlist top_spef part_spef sdc_file judged tag parts summary

  # Check the inputs
  foreach path [list $top_netlist $part_netlist $part_spef $sdc_file] {
    if {![file readable $path]} { give_up "missing input $path" }
  }
  if {$top_spef ne "none" && ![file readable $top_spef]} { give_up "missing input $top_spef" }
  if {$corner ni {SS FF}} { give_up "corner $corner is neither SS nor FF" }
  foreach check $judged {
    if {$check ni {timing insertion}} { give_up "unknown check $check" }
  }
  if {"insertion" in $judged && $tag ne "func_SS"} { give_up "insertion is judged at func_SS only, not $tag" }
  file mkdir $out_dir
  set summary [open $out_dir/$tag.summary w]
  puts "flat_timing: $mode mode at $corner from $top_netlist and $part_netlist"

  # Read the kit's views of one corner
  read_kit $corner {RVT LVT SLVT} {fakeram_256x128 fakeram7_128x64 fakeregfile_128x64}

  # Link both levels
  # The partition is read last, so that its netlist wins over any empty stub of it in the top's.
  # The hierarchy is kept, because a partition's parasitics are read at its instance and its port nets leave it.
  read_verilog $top_netlist
  read_verilog $part_netlist
  link_design -hier kitwe_mvx
  foreach part $parts {
    if {[get_cells -quiet $part/*] eq ""} { give_up "no cells of $part after linking $top_netlist" }
  }
  note "$tag instances [llength [get_cells -hierarchical *]]"

  # Annotate the wires of each level
  puts "flat_timing: reading parasitics"
  if {$top_spef eq "none"} {
    note "$tag top read without parasitics, so its figures serve development only"
  } else {
    read_spef $top_spef
  }
  foreach part $parts { read_spef -path $part $part_spef }

  # Read the mode's constraints against the built trees
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  # Port loads set by the constraints count only once the top's wires are read again.
  if {$top_spef ne "none"} { read_spef $top_spef }
  with_output_to_variable text report_parasitic_annotation
  foreach {-> count kind} [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text] {
    note "$tag $count $kind drivers"
  }

  # Report slack
  puts "flat_timing: timing $tag"
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {![string is double -strict $wns] || ![string is double -strict $tns] || [string match -nocase *inf* $wns]} {
      give_up "no $check slack at $tag ($wns)"
    }
    verdict timing [expr {$wns >= 0}] [format "%s %s wns %.1f ps tns %.1f ps" $tag $check $wns $tns]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
      > $out_dir/$tag.$check.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/$tag.electrical.rpt

  if {$tag eq "func_SS"} { check_insertion }
  close $summary
}

# Give {early late} of the core_clk rise at a pin, or nothing
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return [list $early $late] }
  return {}
}

proc statistics {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

proc check_insertion {} {
  global tag parts insertion_limit port_low port_high port_spread out_dir
  puts "flat_timing: core_clk arrival at every sink"

  # Count from the clock port, so that a source latency is left out
  set origin [clock_arrival [get_ports core_clk]]
  if {$origin eq ""} { give_up "no core_clk arrival at its port" }
  set origin [expr {([lindex $origin 0] + [lindex $origin 1]) / 2.0}]

  # Collect the register and SRAM clock pins on core_clk
  set sinks [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] { dict set sinks [get_full_name $pin] register }
  foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin]} { dict set sinks [get_full_name $pin] sram }
    }
  }

  # Measure each sink midway between early and late, as the port budgets do
  set table [open $out_dir/$tag.insertion w]
  set groups [dict create]
  set latest_pin ""
  set latest 0.0
  set latest_late 0.0
  set missing 0
  dict for {name kind} $sinks {
    set times [clock_arrival [get_pins $name]]
    if {$times eq ""} {
      # The noc_clk pin of a two-clock register file has no core_clk arrival.
      if {$kind eq "sram"} continue
      incr missing
      continue
    }
    lassign $times early late
    set time [expr {($early + $late) / 2.0 - $origin}]
    puts $table [format "%s %s %.1f %.1f %.1f" $name $kind $early $late $time]
    set level [lindex [split $name /] 0]
    if {$level ni $parts} { set level top }
    dict lappend groups $level,$kind $time
    dict lappend groups $level $time
    if {$level ne "top"} { dict lappend groups partitions $time }
    if {$time > $latest} {
      set latest $time
      set latest_pin $name
    }
    set latest_late [expr {max($latest_late, $late - $origin)}]
  }
  close $table
  verdict insertion [expr {$missing == 0}] "$tag every core_clk register has a core_clk arrival ($missing without)"
  foreach key [concat top,register top,sram [lmap part $parts { string cat $part ,sram }]] {
    if {![dict exists $groups $key]} { give_up "no sink in group $key" }
  }

  # Find each partition's core-port registers from its own pins
  foreach part $parts {
    set inputs [get_pins [lmap pattern {req_valid* req_data* rsp_ready* cmt_valid cmt_data*} { string cat $part / $pattern }]]
    set outputs [get_pins [lmap pattern {req_ready* rsp_valid* rsp_data* cmt_ready} { string cat $part / $pattern }]]
    set cells [dict create]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $cell is_sequential]} { dict set cells [get_full_name $cell] 1 }
    }
    set times {}
    foreach cell [dict keys $cells] {
      foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_register_clock"] {
        set arrival [clock_arrival $pin]
        if {$arrival ne ""} { lappend times [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0 - $origin}] }
      }
    }
    note "$tag $part core ports [llength $inputs] in and [llength $outputs] out, [dict size $cells] registers"
    if {![llength $times]} { give_up "no core-port register found in $part" }
    dict set groups $part,port $times
  }

  # Print each level and group
  foreach key [lsort [dict keys $groups]] {
    lassign [statistics [dict get $groups $key]] low high mean
    note [format "%s arrival %-17s sinks %6d min %6.1f max %6.1f mean %6.1f ps" $tag $key [llength [dict get $groups $key]] $low $high $mean]
  }

  # Split each partition's arrival at its clock pin
  foreach part $parts {
    set arrival [clock_arrival [get_pins $part/core_clk]]
    if {$arrival eq ""} { give_up "no core_clk arrival at $part/core_clk" }
    set pin_time [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0 - $origin}]
    lassign [statistics [dict get $groups $part]] low high mean
    note [format "%s %s clock pin %.1f ps, inside min %.1f max %.1f mean %.1f ps" $tag $part $pin_time \
      [expr {$low - $pin_time}] [expr {$high - $pin_time}] [expr {$mean - $pin_time}]]
  }

  # Hold every sink to the insertion limit
  verdict insertion [expr {$latest <= $insertion_limit}] \
    [format "%s insertion %.1f ps, at most %.0f ps (%s)" $tag $latest $insertion_limit $latest_pin]
  note [format "%s latest late arrival with the derates %.1f ps" $tag $latest_late]

  # Hold the core-port registers to their window and spread
  foreach part $parts {
    set times [dict get $groups $part,port]
    lassign [statistics $times] low high mean
    verdict insertion [expr {$low >= $port_low && $high <= $port_high}] \
      [format "%s %s core-port registers %d from %.1f to %.1f ps, within %.0f to %.0f ps" $tag $part [llength $times] $low $high $port_low $port_high]
    set spread [expr {max($high - $mean, $mean - $low)}]
    verdict insertion [expr {$spread <= $port_spread}] \
      [format "%s %s core-port registers within %.1f ps of their mean %.1f ps, at most %.0f ps" $tag $part $spread $mean $port_spread]
  }

  # Compare the top's own sinks with the partitions' mean
  lassign [statistics [dict get $groups partitions]] -> -> part_mean
  foreach kind {register sram} {
    lassign [statistics [dict get $groups top,$kind]] low high mean
    note [format "%s top %s arrival %+.1f to %+.1f ps from the partitions' mean %.1f ps" $tag $kind \
      [expr {$low - $part_mean}] [expr {$high - $part_mean}] $part_mean]
  }
}

if {[catch run message]} {
  puts "ERROR flat_timing: $message"
  exit 2
}
puts "flat_timing: $tag [expr {$failures ? "failed with $failures failure(s)" : "passed"}] ($judged judged)"
exit [expr {$failures ? 1 : 0}]
