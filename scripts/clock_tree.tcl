# ============================================================================
# clock_tree.tcl : clock insertion delay and skew at one corner
# ============================================================================

set insertion_limit 4.0
set skew_limit      0.6
set sram_pins       24

proc abort {message} {
  puts "FAIL  clock_tree: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CLOCK_DEF CLOCK_SDC CLOCK_LEFS CLOCK_LIBS CLOCK_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set inputs [concat $::env(CLOCK_DEF) $::env(CLOCK_SDC) $::env(CLOCK_LEFS) $::env(CLOCK_LIBS)]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  lappend inputs $::env(CLOCK_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}

if {[catch {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
} message]} {
  abort "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  abort "$::env(CLOCK_DEF) holds no placed design"
}

# The constraints propagate the clock once the tree is built.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  abort "cannot read $::env(CLOCK_SDC): $message"
}
set clock [get_clocks -quiet clk]
if {$clock eq "" || ![get_property $clock is_propagated]} {
  abort "the constraints give no propagated clock clk"
}

# Derating is taken off, so that the figures are those of the tree alone.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set root [$block findBTerm clk]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  abort "the layout has no clock port clk"
}
set root_net [$root getNet]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set parasitics "SPEF [file tail $::env(CLOCK_SPEF)]"
  if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    abort "cannot read $::env(CLOCK_SPEF): $message"
  }
} elseif {[$root_net getWire] ne "NULL"} {
  abort "the layout is routed, so its extracted parasitics must be given in CLOCK_SPEF"
} else {
  set parasitics "estimated from the placement"
  if {[catch {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
  } message]} {
    abort "cannot estimate parasitics: $message"
  }
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# The clock is followed from its port through buffers, inverters and clock
# gates. Every other pin that it reaches must be a clock pin of a register
# or an SRAM. Clock gates are nodes of the tree, so their arrivals are
# reported apart and kept out of the insertion delay and the skew.
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sky130_sram_* $master]} {
    dict set register_pins [get_full_name $pin] 1
  }
}

set sinks      [dict create]
set repeaters  0
set diodes     0
set strays     0
set visited    [dict create]
set tree_nets  {}
set queue      [list [get_nets [$root_net getName]]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net in {"" NULL}} {
    continue
  }
  set name [get_full_name $net]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  lappend tree_nets $net
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell   [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port   [get_property $pin lib_pin_name]
    if {[string match sky130_sram_* $master] && $port in {clk0 clk1}} {
      dict set sinks $pin sram
    } elseif {[regexp {__s?dlclkp_} $master] && $port eq "CLK"} {
      dict set sinks $pin gate
      lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[dict exists $register_pins [get_full_name $pin]]} {
      dict set sinks $pin register
    } elseif {[regexp {__(clk)?(buf|inv|dly)} $master]} {
      incr repeaters
      lappend queue {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    } elseif {[regexp {__diode_} $master]} {
      incr diodes
    } else {
      incr strays
      if {$strays <= 5} {
        puts "FAIL  clock_tree: the clock reaches [get_full_name $pin] ($master), which is no clock sink"
      }
    }
  }
}

# Extracted parasitics must cover every net of the tree, or its arrivals
# would be taken from wires of no length.
set bare_parasitics 0
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  set tree_pins [dict create [$root getName] 1]
  foreach net $tree_nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      dict set tree_pins [string map {\\ ""} [get_full_name $pin]] 1
    }
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  foreach line [split $annotation \n] {
    if {[dict exists $tree_pins [string map {\\ ""} [string trim $line]]]} {
      incr bare_parasitics
    }
  }
  if {![regexp {Found \d+ unannotated} $annotation]} {
    abort "the parasitic annotation report could not be read"
  }
}

set counts [dict create register 0 gate 0 sram 0]
dict for {pin kind} $sinks {
  dict incr counts $kind
}
set unreached [expr {[dict size $register_pins] - [dict get $counts register]}]

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------
# Rising arrival at each pin, with the pins that set each kind's range
sta::find_timing_cmd 1
set unclocked 0
set ranges    [dict create]
dict for {pin kind} $sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    incr unclocked
    continue
  }
  set arrival [expr {[$path arrival] * 1e9}]
  if {![dict exists $ranges $kind]} {
    dict set ranges $kind [list $arrival $pin $arrival $pin]
    continue
  }
  lassign [dict get $ranges $kind] low low_pin high high_pin
  if {$arrival < $low} {
    set low     $arrival
    set low_pin $pin
  }
  if {$arrival > $high} {
    set high     $arrival
    set high_pin $pin
  }
  dict set ranges $kind [list $low $low_pin $high $high_pin]
}

set earliest 1e30
set latest   -1e30
foreach kind {register sram} {
  if {[dict exists $ranges $kind]} {
    lassign [dict get $ranges $kind] low low_pin high high_pin
    set earliest [expr {min($earliest, $low)}]
    set latest   [expr {max($latest, $high)}]
  }
}
if {$latest < $earliest} {
  abort "no register or SRAM clock pin has a clock arrival"
}
set skew [expr {$latest - $earliest}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set problems {}
if {$repeaters == 0} {
  lappend problems "no buffer or inverter on the clock, so the layout has no tree"
}
if {$strays} {
  lappend problems "$strays pins that are no clock sinks are on the clock"
}
if {$unreached} {
  lappend problems "$unreached register clock pins are not on the clock"
}
if {[dict get $counts sram] != $sram_pins} {
  lappend problems "[dict get $counts sram] SRAM clock pins on the clock, not $sram_pins"
}
if {[dict get $counts gate] == 0} {
  lappend problems "no clock gate on the clock"
}
if {$unclocked} {
  lappend problems "$unclocked sinks have no clock arrival"
}
if {$bare_parasitics} {
  lappend problems "$bare_parasitics pins of the clock nets have no extracted parasitics in $::env(CLOCK_SPEF)"
}
if {$latest > $insertion_limit} {
  lappend problems [format "insertion delay %.3f ns is above %.1f ns" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend problems [format "skew %.3f ns is above %.1f ns" $skew $skew_limit]
}

puts "clock_tree: $corner corner, $::env(CLOCK_DEF)"
puts "clock_tree: parasitics $parasitics, $repeaters buffers and inverters and $diodes diodes on the clock"
foreach {kind label} {register registers sram "SRAM pins" gate "gates"} {
  if {![dict exists $ranges $kind]} {
    puts [format "clock_tree: %-10s %6d pins  no arrival" $label [dict get $counts $kind]]
    continue
  }
  lassign [dict get $ranges $kind] low low_pin high high_pin
  puts [format "clock_tree: %-10s %6d pins  %6.3f to %6.3f ns  (%s, %s)" $label [dict get $counts $kind] \
    $low $high [get_full_name $low_pin] [get_full_name $high_pin]]
}
puts [format "clock_tree: %s insertion %.3f ns (limit %.1f), skew over registers and SRAM pins %.3f ns (limit %.1f)" \
  $corner $latest $insertion_limit $skew $skew_limit]
foreach problem $problems {
  puts "FAIL  clock_tree: $corner: $problem"
}
set result [expr {[llength $problems] ? "FAIL" : "pass"}]
puts [format "%-8s %9d %6d %5d %9.3f %9.3f %7.3f   %s" $corner [dict get $counts register] \
  [dict get $counts gate] [dict get $counts sram] $earliest $latest $skew $result]
exit [expr {[llength $problems] ? 1 : 0}]
