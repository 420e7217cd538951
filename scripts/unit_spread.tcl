# ============================================================================
# unit_spread.tcl : placed spread of each unit's named cells
# ============================================================================

foreach name {SPREAD_DEF SPREAD_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  unit_spread: $name is not set"
    exit 1
  }
}
if {[catch {
  foreach lef $::env(SPREAD_LEFS) {
    read_lef $lef
  }
  read_def $::env(SPREAD_DEF)
} message]} {
  puts "FAIL  unit_spread: cannot read the layout: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc percentile {values share} {
  set sorted [lsort -real $values]
  set index  [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
  format %.0f [lindex $sorted $index]
}

# Cells named after their unit
# Synthesis keeps the unit in the names of registers and of the cells
# that the flow added beside them, not in those of the logic gates.
set units [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    continue
  }
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend units $unit [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {![dict size $units]} {
  puts "FAIL  unit_spread: no cell of $::env(SPREAD_DEF) carries a unit name"
  exit 1
}

puts [format "%-16s %7s   %-20s %-20s" unit cells "x 10/50/90 um" "y 10/50/90 um"]
foreach unit [lsort [dict keys $units]] {
  set points [dict get $units $unit]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  puts [format "%-16s %7d   %-20s %-20s" $unit [llength $points] \
    "[percentile $xs 0.1] / [percentile $xs 0.5] / [percentile $xs 0.9]" \
    "[percentile $ys 0.1] / [percentile $ys 0.5] / [percentile $ys 0.9]"]
}
exit 0
