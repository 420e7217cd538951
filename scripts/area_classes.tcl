# ============================================================================
# area_classes.tcl : standard-cell area of a layout stage by class
# ============================================================================

foreach name {AREA_DEF AREA_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  area_classes: $name is not set"
    exit 1
  }
}
foreach lef $::env(AREA_LEFS) {
  read_lef $lef
}
read_def $::env(AREA_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  area_classes: $::env(AREA_DEF) holds no design"
  exit 1
}

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# A cell belongs to the tree when its output drives a register, SRAM or
# clock-gate clock pin, or another cell of the tree.
set clock_cells [dict create]
set port [$block findBTerm clk]
set queue [list [$port getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set gate [regexp {dlclkp} [$master getName]]
    if {$gate && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[$master isBlock] || ([$master isSequential] && !$gate) || [dict exists $clock_cells $inst]} {
      continue
    }
    dict set clock_cells $inst 1
    foreach out [$inst getITerms] {
      if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set classes {scan_flops other_flops clock_gates clock_tree taps repeaters hold_delay ties logic}
foreach class $classes {
  set area($class)  0.0
  set count($class) 0
}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {__(fill|decap|diode)} $name]} {
    incr skipped
    continue
  }
  set class logic
  if {[regexp {__tapvpwrvgnd} $name]} {
    set class taps
  } elseif {[regexp {__s?dlclkp} $name]} {
    set class clock_gates
  } elseif {[dict exists $clock_cells $inst]} {
    set class clock_tree
  } elseif {[regexp {__s(e)?dfx} $name]} {
    set class scan_flops
  } elseif {[$master isSequential]} {
    set class other_flops
  } elseif {[regexp {__(dlygate|dlymetal|clkdlybuf)} $name]} {
    set class hold_delay
  } elseif {[regexp {__(clk)?(buf|inv|bufbuf|bufinv)_} $name]} {
    set class repeaters
  } elseif {[regexp {__conb} $name]} {
    set class ties
  }
  set area($class) [expr {$area($class) + [$master getWidth] * [$master getHeight] / 1.0e12}]
  incr count($class)
}

set total 0.0
puts [format "%-12s %8s %10s" class cells "area mm2"]
foreach class $classes {
  puts [format "%-12s %8d %10.4f" $class $count($class) $area($class)]
  set total [expr {$total + $area($class)}]
}
puts [format "%-12s %8s %10.4f" total "" $total]
puts "area_classes: $::env(AREA_DEF), $skipped fill, decap and diode cells left out"
