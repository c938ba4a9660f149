# Clock branch balancing

# Place a clock buffer that takes over the given loads of a net
proc insert_clock_buffer {net loads master name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block clknet_$name]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Give a scene's clock arrival at a pin in ps, midway between early and late
proc clock_arrival_at {pin {scene slow}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock: no core_clk arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

# Buffer sizes for trimming clock arrivals, fastest first
set sizes {BUFx12_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set sizes [lmap size $sizes { expr {[[ord::get_db] findMaster $size] eq "NULL" ? [continue] : $size} }]

# Size a buffer to bring the mean arrival at some pins closest to the aim
proc size_to_aim {buffer pins aim sizes} {
  set best ""
  set best_gap 1e9
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster $size]
    {*}$::estimate
    set times [lmap pin $pins { clock_arrival_at $pin }]
    set gap [expr {abs([tcl::mathop::+ {*}$times] / [llength $times] - $aim)}]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  {*}$::estimate
  set times [lmap pin $pins { clock_arrival_at $pin }]
  set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $aim}]
  puts [format "clock: %s sized to %s, %+.1f ps from the aim at %s" [$buffer getName] $best $offset [join $pins]]
  return $offset
}

# Give the input pins on a net
proc net_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

# Insert, size and legalize clock buffers, then bring the estimates up to date
# At global routing the changed nets are routed again before the estimate.
proc refresh_clock {} {
  detailed_placement
  if {$::routed} {
    global_route -end_incremental
    global_route -start_incremental
  }
  {*}$::estimate
}

# Speed up the register tree's late branches on the global routes
# Long clock hops across the band can route slower than the tree builder priced them, so one branch ends far after the rest,
# and the insertion cap then holds the whole register tree early. Every buffer that feeds only late leaves takes the next
# faster threshold, for up to three rounds, while any leaf ends more than the given margin after the leaves' mean.
proc speed_late_branches {margin} {
  global block
  set faster {_R _L _SL}
  for {set round 1} {$round <= 3} {incr round} {
    set leaves {}
    foreach inst [$block getInsts] {
      if {![string match clkbuf_*core_clk* [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      set registers 0
      foreach iterm [net_loads $net] {
        if {![string match clkbuf_* [[$iterm getInst] getName]]} { incr registers }
      }
      if {$registers > 0} { dict set leaves $inst [clock_arrival_at [$inst getName]/Y] }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $leaves]] / [dict size $leaves]}]
    set late {}
    set shared {}
    dict for {leaf time} $leaves {
      set inst $leaf
      while {$inst ne ""} {
        if {$time > $mean + $margin} { dict set late $inst 1 } else { dict set shared $inst 1 }
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal] && [string match clkbuf_*core_clk* [[$iterm getInst] getName]]} { set driver [$iterm getInst] }
        }
        set inst $driver
      }
    }
    set swapped 0
    foreach inst [dict keys $late] {
      if {[dict exists $shared $inst]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)(_R|_L|_SL)$} $master -> base vt]} continue
      set next [lindex $faster [expr {[lsearch $faster $vt] + 1}]]
      if {$next eq "" || [[ord::get_db] findMaster $base$next] eq "NULL"} continue
      $inst swapMaster [[ord::get_db] findMaster $base$next]
      incr swapped
    }
    puts [format "clock: round %d, %d of %d leaves more than %.0f ps after their mean of %.1f ps, %d buffers made faster" \
      $round [llength [lmap {leaf time} $leaves { expr {$time > $mean + $margin ? 1 : [continue]} }]] [dict size $leaves] $margin $mean $swapped]
    if {$swapped == 0} break
    {*}$::estimate
  }
}

# Delay the partition and register branches to their aims and size their last buffers
# Stages are numbered on from those that an earlier stage built.
proc balance_clock_branches {sram_copies} {
  uplevel #0 [list set sram_copies $sram_copies]
  uplevel #0 {
    if {$routed} { global_route -start_incremental }
    # Read the partitions' own clock latency from their routed clock report
    # Arrivals are in ps at the slow corner, midway between early and late for the SRAMs.
    set report [read [open $part_dir/reports/route.clock]]
    if {![regexp {route slow registers \d+ mean ([0-9.]+) from [0-9.]+ to ([0-9.]+)} $report -> part_mean part_latest]} {
      error "clock: no register arrivals in the partition's clock report"
    }
    if {![regexp {route slow port_registers \d+ from ([0-9.]+) to ([0-9.]+)} $report -> port_earliest port_latest]} {
      error "clock: no port register arrivals in the partition's clock report"
    }
    foreach {-> early late} [regexp -all -inline {route slow sram \S+ rise ([0-9.]+) to ([0-9.]+)} $report] {
      set part_latest [expr {max($part_latest, ($early + $late) / 2.0)}]
    }

    # Aim the partition pins at the middle of what puts the port registers inside their window and every sink under the cap
    lassign $port_window window_low window_high
    set part_target [expr {(($window_low - $port_earliest) + ($insertion_cap - $part_latest)) / 2.0}]
    puts [format "clock: port registers %.1f to %.1f ps and the latest sink %.1f ps inside the partition" $port_earliest $port_latest $part_latest]

    # Measure the register tree once, since buffers ahead of its root move every register alike
    set ::clock_tree_built 1
    set root_pin [[$register_root getInst] getName]/[[$register_root getMTerm] getName]
    set all_sinks {}
    dict for {scene pins} [::clock_arrival::sinks core_clk] {
      dict for {pin time} $pins {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        dict set all_sinks $scene $pin $time
      }
    }
    set register_sinks [dict get $all_sinks slow]
    set register_spread [list [expr {[tcl::mathfunc::min {*}[dict values $register_sinks]] - [::clock_arrival::mean $register_sinks]}] \
      [expr {[tcl::mathfunc::max {*}[dict values $register_sinks]] - [::clock_arrival::mean $register_sinks]}]]
    puts [format "clock: the register tree spreads %+.1f to %+.1f ps about its mean" {*}$register_spread]

    # Size each core_clk SRAM's copied leaf buffer to bring its pin closest to the registers' mean
    # A copy of the leaf's own size drives the SRAM pin's load slowly, about 50 ps after the registers.
    # Where an SRAM lies far from every leaf, the wire to it makes it late: feed its copy one level further up the tree instead.
    foreach {copy pin} $sram_copies {
      set aim [::clock_arrival::mean $register_sinks]
      set offset [size_to_aim $copy [list $pin] $aim $sizes]
      for {set level 0} {$level < 3 && $offset > 10.0} {incr level} {
        set feed [[$copy findITerm A] getNet]
        set driver ""
        foreach iterm [$feed getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} break
        set upper [[[$driver getInst] findITerm A] getNet]
        if {$upper eq "NULL"} break
        [$copy findITerm A] disconnect
        [$copy findITerm A] connect $upper
        set offset [size_to_aim $copy [list $pin] $aim $sizes]
      }
    }
    {*}$estimate

    # Aim the top's registers at the partitions' mean, or lower where their latest would pass the insertion cap
    set register_target [expr {min($part_target + $part_mean, $insertion_cap - [lindex $register_spread 1])}]
    puts [format "clock: partition sinks at %.1f ps inside, so their pins are aimed at %.1f ps and the top's registers at %.1f ps" $part_mean $part_target $register_target]
    foreach scene {slow fast} {
      dict set register_mean $scene [::clock_arrival::mean [dict get $all_sinks $scene]]
      dict set root_start $scene [clock_arrival_at $root_pin $scene]
    }

    # Give the partition pins' mean arrival and the registers' mean arrival
    proc branch_arrivals {{scene slow}} {
      global part_pins root_pin register_mean root_start
      set times [lmap pin $part_pins { clock_arrival_at $pin $scene }]
      list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {[dict get $register_mean $scene] + [clock_arrival_at $root_pin $scene] - [dict get $root_start $scene]}]
    }

    # Delay both branches by a shared chain at the root, then each by a chain of its own
    # Shared stages leave the most of the tree common to the paths between the partitions and the top's registers.
    # The partition branch stops short of its aim, and its last buffers are sized up to it below.
    set stage [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_delay_*]]
    set first_stage $stage
    lassign [branch_arrivals] part_arrival register_arrival
    puts [format "clock: before the delay chains, partition pins at %.1f ps and registers at %.1f ps" $part_arrival $register_arrival]
    set part_stage 25.0
    set register_stage 25.0
    while {1} {
      set part_short [expr {$part_target - $part_arrival}]
      set register_short [expr {$register_target - $register_arrival}]
      set part_before $part_arrival
      set register_before $register_arrival
      if {$part_short > $part_stage && $register_short > $register_stage} {
        set branch common
        insert_clock_buffer $port_net [net_loads $port_net] $delay_buffer clkbuf_delay_$stage $middle_x [expr {$middle_y + 2.0}]
      } elseif {$part_short > $part_stage} {
        set branch part
        set buffer [insert_clock_buffer $trunk_net [net_loads $trunk_net] $delay_buffer clkbuf_delay_$stage $middle_x [expr {$middle_y - 2.0}]]
        set trunk_net [[$buffer findITerm Y] getNet]
      } elseif {$register_short > $register_stage} {
        set branch register
        insert_clock_buffer [$register_root getNet] [list $register_root] $delay_buffer clkbuf_delay_$stage \
          {*}[lmap value [lrange [$register_root getAvgXY] 1 2] { expr {$value / double($dbu) + 2.0} }]
      } else {
        break
      }
      incr stage
      refresh_clock
      lassign [branch_arrivals] part_arrival register_arrival

      # Learn each branch's stage delay from its own stages, since a shared stage also takes over the long wire from the clock pin
      if {$branch eq "part"} { set part_stage [expr {max($part_arrival - $part_before, 1.0)}] }
      if {$branch eq "register"} { set register_stage [expr {max($register_arrival - $register_before, 1.0)}] }
      if {$stage - $first_stage > 60} { error "clock: the delay chains did not converge" }
    }
    puts [format "clock: %d delay stages added, partition pins at %.1f ps and registers at %.1f ps" [expr {$stage - $first_stage}] $part_arrival $register_arrival]

    # Close the rest of the register branch's gap with one more stage of the size that comes closest without passing the aim
    set register_short [expr {$register_target - $register_arrival}]
    if {$register_short > 3.0} {
      set last [insert_clock_buffer [$register_root getNet] [list $register_root] $delay_buffer clkbuf_delay_$stage \
        {*}[lmap value [lrange [$register_root getAvgXY] 1 2] { expr {$value / double($dbu) + 2.0} }]]
      set best ""
      set best_gap $register_short
      foreach size $sizes {
        $last swapMaster [[ord::get_db] findMaster $size]
        {*}$estimate
        set gap [expr {$register_target - [lindex [branch_arrivals] 1]}]
        if {$gap >= 0 && $gap < $best_gap} {
          set best $size
          set best_gap $gap
        }
      }
      if {$best eq ""} {
        set dead [[$last findITerm Y] getNet]
        set feed [[$last findITerm A] getNet]
        $register_root disconnect
        $register_root connect $feed
        odb::dbInst_destroy $last
        odb::dbNet_destroy $dead
      } else {
        $last swapMaster [[ord::get_db] findMaster $best]
        incr stage
      }
      refresh_clock
      lassign [branch_arrivals] part_arrival register_arrival
      puts [format "clock: register branch closed to %.1f ps with %s" $register_arrival [expr {$best eq "" ? "no stage" : $best}]]
    }
    detailed_placement

    # Size the side buffers, then each partition's own buffer, down until the pins come closest to the aim
    # The chain above stops short of the aim by up to one stage, and the two sizings together can slow the branch by more than that.
    foreach {node pins} $part_nodes {
      size_to_aim $node $pins $part_target $sizes
    }
    foreach local $part_locals pin $part_pins {
      size_to_aim $local [list $pin] $part_target $sizes
    }
    refresh_clock
    if {$routed} { global_route -end_incremental }
    lassign [branch_arrivals] part_arrival register_arrival
    lassign [branch_arrivals fast] part_fast register_fast
    puts [format "clock: legalized, partition pins at %.1f ps and registers at %.1f ps (fast corner %.1f and %.1f)" $part_arrival $register_arrival $part_fast $register_fast]

  }
}
