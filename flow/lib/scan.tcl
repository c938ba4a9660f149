# Scan insertion

# Find a port by its full name
# The lookup walks the ports, because the name table of the block can miss bus bits after placement.
proc find_port {name} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $name} { return $bterm }
  }
  error "no port named $name"
}

# Replace flops that have a scan twin by scan flops, keeping their names
proc swap_scan_flops {scan_enable skip_patterns} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[find_port $scan_enable] getNet]
  set swapped 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $skip_patterns { if {[string match $pattern $name]} { set skip 1 } }
    if {$skip} { incr skipped; continue }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      set iterm [$inst findITerm $pin]
      dict set nets $pin [$iterm getNet]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $skipped synchronizer stages left out"
  return $swapped
}

# Find the scan flops of one clock, or of every clock when none is named
proc scan_flops {{clock ""}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {$clock ne ""} {
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if {[lsearch -exact [lmap item $clocks {get_name $item}] $clock] < 0} continue
    }
    lappend flops $inst
  }
  return $flops
}

# Order flops in vertical stripes of equal count, each walked as a snake in bands
proc order_in_stripes {flops count band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_x [lsort -integer -index 1 [lmap inst $flops {
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set stripe [lrange $by_x $first $last]
    set keyed [lmap item $stripe {
      lassign $item inst x y
      set row [expr {int($y / ($band * $dbu))}]
      list $inst [expr {$row % 2 ? -$x : $x}] $row
    }]
    set ordered [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]
    lappend chains [lmap item $ordered {lindex $item 0}]
  }
  return $chains
}

# Wire one chain from a scan input port through its flops to a scan output port
proc stitch_chain {flops scan_in scan_out} {
  set block [ord::get_db_block]
  set in_term [find_port $scan_in]
  set out_term [find_port $scan_out]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${scan_in}_net]
    $in_term connect $net
  }
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_qn]
      $qn connect $net
    }
  }

  # Drop the constant that held the output until now
  set old [$out_term getNet]
  if {$old ne "NULL"} {
    $out_term disconnect
    remove_dead_driver $old
  }
  $out_term connect $net
}

# Remove a driver left with nothing to drive, and the tie or buffer in front of it
proc remove_dead_driver {net} {
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs [lmap other [$inst getITerms] {
      if {![$other isInputSignal] || [$other getNet] eq "NULL"} continue
      $other getNet
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_driver $input }
  }
  odb::dbNet_destroy $net
}
