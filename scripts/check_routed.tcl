# ============================================================================
# check_routed.tcl : every signal net of a routed DEF has wires
# ============================================================================

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
  puts "FAIL  routed       cannot read $::env(CHECK_DEF): $message"
  exit 1
}
set block [ord::get_db_block]

# Signal nets with a driver and a load
set checked  0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  incr checked
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}

if {$checked == 0} {
  puts "FAIL  routed       no signal net found in $::env(CHECK_DEF)"
  exit 1
}
foreach name [lrange $unrouted 0 9] {
  puts "      unrouted     $name"
}
if {[llength $unrouted]} {
  puts "FAIL  routed       [llength $unrouted] of $checked signal nets have no wires"
  exit 1
}
puts "pass  routed       all $checked signal nets have wires"
exit 0
