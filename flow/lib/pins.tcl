# Pin placement

# Expand port patterns into bit names in a stable order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $found]} { error "no port matches $pattern" }
    lappend names {*}$found
  }
  return $names
}

# Spread ports evenly along one edge between two coordinates, alternating layers
proc spread_pins {names edge from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} return
  set step [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts "placed $count pins on the $edge edge from $from to $to um on $layers"
}

# Name the bits of a bus from one index to another
proc bus_bits {bus from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} { lappend names "${bus}\[$bit\]" }
  return $names
}
