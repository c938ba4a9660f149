# Partition kit-update ECO

source flow/kitwe_part/setup.tcl
load_design SS $build_dir/frozen.odb
set block [ord::get_db_block]

# Bar the cells that the update bans
set banned_patterns {DFF*_SL DHL*_SL DLL*_SL SDF*_SL ICG*_SL AOI*xp33_ASAP7* OAI*xp33_ASAP7*}
set_dont_use $banned_patterns

# Swap each banned instance for the same function in an allowed size or threshold
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  set banned 0
  foreach pattern $banned_patterns { if {[string match $pattern $name]} { set banned 1 } }
  if {!$banned} continue
  set allowed [string map {_SL _L xp33_ASAP7 xp67_ASAP7} $name]
  if {$allowed eq $name || [[ord::get_db] findMaster $allowed] eq "NULL"} {
    error "eco: no allowed twin of $name for [$inst getName]"
  }
  $inst swapMaster [[ord::get_db] findMaster $allowed]
  incr swapped
}
puts "eco: $swapped banned instances swapped"

# Raise wire capacitance on M1 to M7 by a tenth, with resistance unchanged
foreach line [split [read [open $kit_dir/setRC.tcl]] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[1-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {1.1 * $capacitance}]
  }
  if {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc $kind -resistance $resistance -capacitance [expr {1.1 * $capacitance}]
  }
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 6
detailed_placement
check_placement
report_stage eco $report_dir
write_db $build_dir/eco.odb
