# Kit-update ECO steps shared by both levels

source flow/lib/route_fix.tcl

# Read the kit update's banned cells and the replacement of each
proc read_kit_update {update_dir} {
  set banned {}
  foreach line [split [read [open $update_dir/banned_cells.txt]] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    lappend banned $line
  }
  set replacements [dict create]
  foreach line [split [read [open $update_dir/replacements.txt]] "\n"] {
    if {$line eq "" || [string match #* $line]} continue
    dict set replacements [lindex $line 0] [lrange $line 1 end]
  }
  if {[llength $banned] == 0} { error "eco: $update_dir/banned_cells.txt lists no cells" }
  puts "eco: [llength $banned] banned cells, [dict size $replacements] replacements"
  return [list $banned $replacements]
}

# Count the instances of banned cells by cell
proc banned_instances {banned} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $banned} { dict incr counts $master }
  }
  return $counts
}

# Make a new cell beside an old one, joined to the supplies
proc eco_cell {master name near dx} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: cannot make $name of $master" }
  lassign [$near getLocation] x y
  $inst setOrient [$near getOrient]
  $inst setLocation [expr {$x + $dx}] $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER { $iterm connect [$block findNet VDD] }
      GROUND { $iterm connect [$block findNet VSS] }
    }
  }
  return $inst
}

# Tell whether two masters have the same size and the same pin shapes, so that a swap keeps every wire joined
proc same_pins {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} { return 0 }
  foreach mterm [$new getMTerms] {
    set twin [$old findMTerm [$mterm getName]]
    if {$twin eq "NULL"} { return 0 }
    set shapes [lmap term [list $mterm $twin] {
      lsort [lmap mpin [$term getMPins] { lmap box [$mpin getGeometry] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
    }]
    if {[lindex $shapes 0] ne [lindex $shapes 1]} { return 0 }
  }
  return 1
}

# Swap every banned instance for its replacement and give back the cells that need a place and new wires
# A swap to a master of the same size and pin shapes, such as the LVT twin of an SLVT register, keeps its place and wires.
# A gate without an allowed size of its own becomes two cells: the opposite gate and an inverter, or a front gate ahead of a smaller one.
proc swap_banned {banned replacements} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed {}
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} continue
    if {![dict exists $replacements $master]} { error "eco: no replacement for $master ([$inst getName])" }
    set replacement [dict get $replacements $master]
    set kind [lindex $replacement 0]
    set name [$inst getName]
    dict incr counts "$master $kind"
    if {$kind eq "swap"} {
      set new [$db findMaster [lindex $replacement 1]]
      if {$new eq "NULL"} { error "eco: the database has no [lindex $replacement 1] for $name" }
      set same [same_pins [$inst getMaster] $new]
      if {![$inst swapMaster $new]} { error "eco: cannot swap $name to [lindex $replacement 1]" }
      if {!$same} { lappend changed $name }
      continue
    }

    # Note the nets of the banned gate, then remove it
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set output_net [$iterm getNet] }
    }
    set width [[$inst getMaster] getWidth]
    set old $inst
    if {$kind eq "invert"} {
      lassign $replacement kind gate_master pin_map gate_out inverter_master inverter_in inverter_out
      set first [eco_cell $gate_master ${name}_eco_gate $old 0]
      set second [eco_cell $inverter_master ${name}_eco_inv $old $width]
      set first_map $pin_map
      set first_out $gate_out
      set second_map [list $inverter_in @]
      set second_out $inverter_out
    } elseif {$kind eq "split"} {
      lassign $replacement kind front_master front_map front_out back_master back_map back_out
      set first [eco_cell $front_master ${name}_eco_front $old 0]
      set second [eco_cell $back_master ${name}_eco_back $old $width]
      set first_map $front_map
      set first_out $front_out
      set second_map $back_map
      set second_out $back_out
    } else {
      error "eco: unknown replacement $kind for $master"
    }
    odb::dbInst_destroy $old
    set link [odb::dbNet_create $block ${name}_eco_net]
    foreach {pin source} $first_map { [$first findITerm $pin] connect [dict get $nets $source] }
    [$first findITerm $first_out] connect $link
    foreach {pin source} $second_map {
      [$second findITerm $pin] connect [expr {$source eq "@" ? $link : [dict get $nets $source]}]
    }
    [$second findITerm $second_out] connect $output_net
    lappend changed [$first getName] [$second getName]
  }
  dict for {key count} $counts { puts "eco: swapped $count of $key" }
  return $changed
}

# Note every instance's master and place
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Name the instances that are new or stand elsewhere than in a snapshot
proc moved_since {snapshot} {
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [lrange [dict get $snapshot $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  return $moved
}

# Legalize only the named cells, holding every other cell where it stands
proc place_changes {names} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] in $names} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement
}

# Legalize the changed cells, route their nets and those of every cell moved since a snapshot, and route in detail
# The caller starts the incremental global route before its edits.
proc route_changes {names since drc_report args} {
  place_changes $names
  unroute_changes [lsort -unique [concat $names [moved_since $since]]]
  global_route -end_incremental {*}$args
  detailed_route -output_drc $drc_report -top_routing_layer $::max_layer
}

# Give the RVT, LVT and SLVT cells of the given RVT sizes that the database holds
proc threshold_twins {sizes} {
  set masters {}
  foreach size $sizes {
    foreach flavor {_R _L _SL} {
      set name [regsub {_R$} $size $flavor]
      if {[[ord::get_db] findMaster $name] ne "NULL"} { lappend masters $name }
    }
  }
  return $masters
}

# Remove the wires of every net that joins a changed cell, so that the router draws them again
proc unroute_changes {names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $nets] nets of [llength $names] changed cells to route again"
  return [dict size $nets]
}

# Extract with the given rules and read the result back
proc extract_with_rules {rules spef args} {
  extract_parasitics -ext_model_file $rules {*}$args
  write_spef $spef
  read_spef $spef
}

# Extract with the given rules and time every scene
proc time_with_rules {rules spef stage report_dir scenes args} {
  extract_with_rules $rules $spef {*}$args
  report_stage $stage $report_dir
  report_scenes $stage $report_dir $scenes
}

# Count the cells added, removed, resized and moved since a snapshot, and list them in a file
proc report_changes {snapshot file} {
  set now [placement_snapshot]
  set lines {}
  set counts [dict create added 0 removed 0 resized 0 moved 0 "resized and moved" 0]
  dict for {name facts} $now {
    if {![dict exists $snapshot $name]} {
      dict incr counts added
      lappend lines "added $name [lindex $facts 0]"
      continue
    }
    lassign [dict get $snapshot $name] master place orient
    if {$master ne [lindex $facts 0]} {
      dict incr counts resized
      lappend lines "resized $name $master [lindex $facts 0]"
    }
    if {$place ne [lindex $facts 1] || $orient ne [lindex $facts 2]} {
      dict incr counts [expr {$master eq [lindex $facts 0] ? "moved" : "resized and moved"}]
      lappend lines "moved $name $place [lindex $facts 1]"
    }
  }
  dict for {name facts} $snapshot {
    if {![dict exists $now $name]} {
      dict incr counts removed
      lappend lines "removed $name [lindex $facts 0]"
    }
  }
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
  puts "eco: cells [join [lmap {key value} $counts {string cat "$key $value"}] {, }] since the frozen layout"
  return $counts
}

# Name the filler cells of every threshold in the database
proc filler_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER*_ASAP7_75t_* [$master getName]]} { lappend names [$master getName] }
    }
  }
  return $names
}

# Mend the router's last markers by moving the cells beside them, as the frozen stages do, and stop on any left
# Where the frozen stages' moves of two sites east leave a marker, its cells go further west, four sites more each try.
proc mend_route_markers {stage} {
  set markers [fix_route_markers $::report_dir/route_drc.rpt $::max_layer]
  for {set try 1} {$markers > 0 && $try <= 3} {incr try} {
    shift_marker_cells $::report_dir/route_drc.rpt [expr {-4 * $try}]
    set markers [fix_route_markers $::report_dir/route_drc.rpt $::max_layer 0]
    puts "$stage: $markers router markers after moving their cells [expr {4 * $try}] sites west"
  }
  if {$markers > 0} { error "$stage: $markers router markers left" }
}

# Move the cells named in a marker report by some sites, then place and route their nets again
proc shift_marker_cells {report sites} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set text [read [set handle [open $report]]]
  close $handle
  set touched {}
  foreach {-> name} [regexp -all -inline {inst:(\S+)} $text] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $sites * $site}] $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} { lappend touched $net }
    }
  }
  detailed_placement
  foreach net $touched { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] } }
  detailed_route -top_routing_layer $::max_layer
}
