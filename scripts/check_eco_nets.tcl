# ============================================================================
# check_eco_nets.tcl : nets an ECO changed, on extracted parasitics
# ============================================================================

proc abort {message} {
  puts "FAIL  eco_nets: $message"
  exit 1
}

foreach name {CHECK_STEP CHECK_ODB CHECK_TERMS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set step $::env(CHECK_STEP)
if {$step ni {terms nets}} {
  abort "CHECK_STEP is $step, not terms or nets"
}

# Master and place of every instance on a signal net, and the terminals of
# every signal net
proc net_terms {block} {
  set places [dict create]
  set terms  [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]
      if {![dict exists $places $name]} {
        set box [$inst getBBox]
        dict set places $name [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
      }
      lappend list [list $name [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend list [list [$bterm getName] [$box xMin] [$box yMin]]
    }
    dict set terms [$net getName] [lsort $list]
  }
  list $places $terms
}

# ----------------------------------------------------------------------------
# Base terminals
# ----------------------------------------------------------------------------
if {$step eq "terms"} {
  if {[catch {read_db $::env(CHECK_ODB)} message]} {
    abort "cannot read $::env(CHECK_ODB): $message"
  }
  lassign [net_terms [ord::get_db_block]] places terms
  set handle [open $::env(CHECK_TERMS).new w]
  dict for {name place} $places {
    puts $handle [list instance $name $place]
  }
  dict for {name list} $terms {
    puts $handle [list net $name $list]
  }
  close $handle
  file rename -force $::env(CHECK_TERMS).new $::env(CHECK_TERMS)
  puts "eco_nets: [dict size $terms] nets and [dict size $places] instances of $::env(CHECK_ODB) written"
  exit 0
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_LIBS_SLOW CHECK_LIBS_FAST CHECK_RC_MAX CHECK_RC_MIN CHECK_SDC_FUNC CHECK_SDC_SHIFT CHECK_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set inputs [concat $::env(CHECK_ODB) $::env(CHECK_TERMS) $::env(CHECK_LIBS_SLOW) $::env(CHECK_LIBS_FAST) \
  $::env(CHECK_RC_MAX) $::env(CHECK_RC_MIN) $::env(CHECK_SDC_FUNC) $::env(CHECK_SDC_SHIFT)]
foreach file $inputs {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}

if {[catch {
  define_corners slow fast
  foreach lib $::env(CHECK_LIBS_SLOW) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(CHECK_LIBS_FAST) {
    read_liberty -corner fast $lib
  }
  read_db $::env(CHECK_ODB)
} message]} {
  abort "cannot read the layout: $message"
}
set block [ord::get_db_block]

set base_places [dict create]
set base_terms  [dict create]
set handle [open $::env(CHECK_TERMS)]
while {[gets $handle line] >= 0} {
  if {[catch {lassign $line kind name value} message] || [llength $line] != 3} {
    abort "unparsed line in $::env(CHECK_TERMS): $line"
  }
  switch -- $kind {
    instance { dict set base_places $name $value }
    net      { dict set base_terms  $name $value }
    default  { abort "unparsed line in $::env(CHECK_TERMS): $line" }
  }
}
close $handle
if {![dict size $base_terms]} {
  abort "$::env(CHECK_TERMS) lists no net"
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# A net has changed when it is new, when its terminals differ from the
# base's, or when one of its instances is new, resized or moved.
lassign [net_terms $block] places terms
set changed_cells [dict create]
dict for {name place} $places {
  if {![dict exists $base_places $name] || [dict get $base_places $name] ne $place} {
    dict set changed_cells $name 1
  }
}

set moved {}
dict for {name list} $terms {
  set changed [expr {![dict exists $base_terms $name] || [dict get $base_terms $name] ne $list}]
  foreach term $list {
    if {$changed} {
      break
    }
    if {[llength $term] == 2 && [dict exists $changed_cells [lindex $term 0]]} {
      set changed 1
    }
  }
  if {$changed} {
    lappend moved [$block findNet $name]
  }
}
if {![llength $moved]} {
  abort "$::env(CHECK_ODB) has no net that differs from the base"
}

set misses 0
proc miss {text} {
  puts "miss  $text"
  incr ::misses
}

# Driver of every changed net, as the timer names it
proc timer_pin {iterm} {
  get_pins [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set checked {}
foreach net $moved {
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    miss [format "%-12s %s has no wires" unrouted [$net getName]]
    continue
  }
  set driver [$net getFirstOutput]
  set ports  [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
  if {$driver ne "NULL"} {
    set source [timer_pin $driver]
  } elseif {[llength $ports]} {
    set source [get_ports [[lindex $ports 0] getName]]
  } else {
    miss [format "%-12s %s has no driver" driver [$net getName]]
    continue
  }
  lappend checked [list [get_nets -of_objects [timer_pin [lindex [$net getITerms] 0]]] $source]
}
puts "eco_nets: [llength $moved] nets differ from the base, [llength $checked] of them with a driver and loads"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Extraction for the slow corner with maximum RC and the fast corner with
# minimum RC, with the kit's via resistance, as the ECO extracts them
source [file join [file dirname [info script]] .. flow via_resistance.tcl]
file mkdir $::env(CHECK_WORK)
if {[catch {
  via_resistances
  foreach {corner rules} [list slow $::env(CHECK_RC_MAX) fast $::env(CHECK_RC_MIN)] {
    set spef [file join $::env(CHECK_WORK) eco_nets_$corner.spef]
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
} message]} {
  abort "cannot extract the parasitics: $message"
}

set_cmd_units -time ns -capacitance fF

# ----------------------------------------------------------------------------
# Slew and capacitance at the slow corner
# ----------------------------------------------------------------------------
# This extraction reads about 5 % under sign-off's (0.489 against 0.515 ns
# on one clock net of run R30), so every limit is taken 5 % lower.
set reading_margin 0.05

set ::clock_tree_built 1
if {[catch {
  foreach sdc $::env(CHECK_SDC_FUNC) {
    read_sdc $sdc
  }
} message]} {
  abort "cannot read the constraints of mode func: $message"
}

set worst [dict create slew {0 -} capacitance {0 -}]
set row {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$}
foreach pair $checked {
  lassign $pair net source
  sta::redirect_string_begin
  set failed [catch {
    report_check_types -max_slew -max_capacitance -net $net -corner slow -max_count 100000 -digits 4 -no_line_splits
  } message]
  set report [sta::redirect_string_end]
  if {$failed} {
    abort "no slew report for [get_full_name $net]: $message"
  }
  set kind ""
  foreach line [split $report \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+(Slew|Cap)\s+Slack$} $line]} {
      continue
    }
    if {$line eq "max slew"} {
      set kind slew
      set unit ns
      continue
    }
    if {$line eq "max capacitance"} {
      set kind capacitance
      set unit fF
      continue
    }
    if {$kind eq "" || ![regexp $row $line -> pin limit value]} {
      abort "unparsed line in the report of [get_full_name $net]: $line"
    }
    set allowed [expr {$limit * (1.0 - $reading_margin)}]
    if {$value / $allowed > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list [expr {$value / $allowed}] $pin $value $allowed $unit]
    }
    if {$value > $allowed} {
      miss [format "%-12s ss    %-44s %8.3f %s, at most %.3f" $kind $pin $value $unit $allowed]
    }
  }
}

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------
# Worst hold slack of the paths through each changed net's driver
proc check_hold {mode} {
  set worst 1e30
  set where -
  set timed 0
  foreach pair $::checked {
    lassign $pair net source
    set paths [find_timing_paths -through $source -path_delay min -corner fast -group_path_count 1]
    if {![llength $paths]} {
      continue
    }
    incr timed
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $worst} {
      set worst $slack
      set where [get_full_name $source]
    }
    if {$slack < 0} {
      miss [format "%-12s %-5s %-44s %8.3f ns" hold $mode [get_full_name $source] $slack]
    }
  }
  list $worst $where $timed
}

set hold [dict create func [check_hold func]]

# Shift's constraints are func's with a 40 ns clock and scan_en left free.
# They are read over func's, so the case analysis on scan_en that func sets
# is taken off.
if {[catch {
  foreach sdc $::env(CHECK_SDC_SHIFT) {
    read_sdc $sdc
  }
  unset_case_analysis [get_ports scan_en]
} message]} {
  abort "cannot read the constraints of mode shift: $message"
}
dict set hold shift [check_hold shift]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
foreach kind {slew capacitance} {
  lassign [dict get $worst $kind] ratio pin value allowed unit
  if {$pin eq "-"} {
    abort "no $kind figure for the changed nets"
  }
  puts [format "worst %-12s ss    %-44s %8.3f %s, at most %.3f" $kind $pin $value $unit $allowed]
}
foreach mode {func shift} {
  lassign [dict get $hold $mode] slack where timed
  if {!$timed} {
    abort "no hold path through the changed nets in mode $mode"
  }
  puts [format "worst %-12s %-5s %-44s %8.3f ns (%d nets timed)" hold $mode $where $slack $timed]
}

if {$misses} {
  puts "FAIL  eco_nets: $misses misses on [llength $checked] changed nets"
  exit 1
}
puts "pass  eco_nets: [llength $checked] changed nets meet slew and capacitance at ss and hold at ff in func and shift"
exit 0
