# ============================================================================
# check_floorplan.tcl : placed layout held to the floorplan and scan targets
# ============================================================================

set failures 0
set passes   0

proc fail {topic message} {
  incr ::failures
  puts "FAIL  [format %-12s $topic] $message"
}

proc pass {topic message} {
  incr ::passes
  puts "pass  [format %-12s $topic] $message"
}

proc verdict {} {
  if {$::failures || !$::passes} {
    puts "check_floorplan: $::failures failed, $::passes passed"
    exit 1
  }
  puts "check_floorplan: all $::passes passed"
  exit 0
}

proc abort {message} {
  fail input $message
  verdict
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc covered {region boxes} {
  lassign $region x0 y0 x1 y1
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      return 1
    }
  }
  return 0
}

# Cells that pass a signal on unchanged or inverted
proc repeater {inst} {
  regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlybuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_DEF CHECK_SETTINGS CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_SETTINGS) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}

set settings [dict create]
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
foreach key {CORE_UTILIZATION CORE_ASPECT_RATIO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    abort "$key is missing from $::env(CHECK_SETTINGS)"
  }
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  abort "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  abort "$::env(CHECK_DEF) holds no placed design"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
foreach {key wanted} {CORE_UTILIZATION 55 CORE_ASPECT_RATIO 1.25 MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
  set value [dict get $settings $key]
  if {$value ne $wanted} {
    fail settings "$key is $value, the floorplan needs $wanted"
  } else {
    pass settings "$key = $value"
  }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set rows [$block getRows]
if {![llength $rows]} {
  abort "the layout has no rows"
}
set core_x0 [$die xMax]; set core_y0 [$die yMax]; set core_x1 [$die xMin]; set core_y1 [$die yMin]
set short_rows 0
foreach row $rows {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
  if {[microns [$box dx]] < 14.0} {
    incr short_rows
  }
}
set core_width  [microns [expr {$core_x1 - $core_x0}]]
set core_height [microns [expr {$core_y1 - $core_y0}]]
set ratio [expr {$core_height / $core_width}]
set topic outline
if {abs($ratio - 1.25) > 0.01} {
  fail $topic [format "core %.1f x %.1f um is %.3f times taller than wide, not 1.25" $core_width $core_height $ratio]
} else {
  pass $topic [format "core %.1f x %.1f um, height %.3f times the width" $core_width $core_height $ratio]
}
if {$short_rows} {
  fail taps "$short_rows rows are under 14 um and get no tap"
} else {
  pass taps "no row under 14 um"
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set topic utilization
if {$utilization < 54.5 || $utilization > 70.0} {
  fail $topic [format "%.1f %% of the core, outside 55 to 70 %% for a placed design" $utilization]
} else {
  pass $topic [format "%.1f %% (cells %.3f mm2, macros %.3f mm2)" $utilization \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set topic macros
if {[llength $macros] != 12} {
  abort "[llength $macros] macros found, 12 expected"
}

set offsets {}
set columns {}
set tops {}
set turned 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getOrient] ne "R0"} {
    fail $topic "$name is in orientation [$inst getOrient], not R0"
    incr turned
  }
  if {![$inst isFixed]} {
    fail $topic "$name is not fixed"
  }
  set top [microns [$box yMax]]
  lappend offsets [expr {fmod($top, 6.9)}]
  lappend columns [$box xMin]
  lappend tops [$box yMax]
  if {![regexp {u_bank_(\d+)_lane_(\d+)} $name -> bank lane]} {
    fail $topic "$name is not named by bank and lane"
    continue
  }
  dict set placement $name [list $bank [$box xMin] [$box yMax]]
}
set columns [lsort -integer -unique $columns]
set tops    [lsort -integer -decreasing -unique $tops]
if {[llength $columns] != 2 || [llength $tops] != 6} {
  fail $topic "macros stand in [llength $columns] columns and [llength $tops] rows, not 2 by 6"
} elseif {$turned == 0} {
  pass $topic "two columns of six, orientation R0"
}

set spread [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}]
set offset [lindex $offsets 0]
if {$spread > 0.002 || $offset < 0.8 || $offset > 1.5} {
  fail grid [format "top edges lie %.3f to %.3f um above the 6.9 um grid, not on one offset of 0.8 to 1.5 um" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
} else {
  pass grid [format "every top edge %.3f um above the 6.9 um grid" $offset]
}

set regions {}
set master  [[lindex $macros 0] getMaster]
set width   [$master getWidth]
set height  [$master getHeight]
set east    [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]

if {[llength $tops] == 6 && [llength $columns] == 2} {
  set misplaced 0
  dict for {name where} $placement {
    lassign $where bank x top
    set row [lsearch $tops $top]
    if {$row / 2 != $bank} {
      incr misplaced
      fail banks "$name of bank $bank stands in row $row"
    }
  }
  if {!$misplaced} {
    pass banks "bank b in rows 2b and 2b+1"
  }

  set gap     [microns [expr {[lindex $columns 1] - [lindex $columns 0] - $width}]]
  set pitches {}
  for {set row 1} {$row < 6} {incr row} {
    lappend pitches [microns [expr {[lindex $tops [expr {$row - 1}]] - [lindex $tops $row]}]]
  }
  set above [microns [expr {$core_y1 - [lindex $tops 0]}]]
  if {$gap < 66.45 || [tcl::mathfunc::min {*}$pitches] < 482.99 || [tcl::mathfunc::max {*}$pitches] > 483.01} {
    fail channels [format "column gap %.2f um, row pitches %s um; 66.46 and 483.0 wanted" $gap $pitches]
  } else {
    pass channels [format "column gap %.2f um, row pitch 483.0 um" $gap]
  }
  if {$above < 66.45 || $above > 66.46 + 6.9} {
    fail channels [format "%.2f um above the top row, not one channel against the north edge" $above]
  } else {
    pass channels [format "%.2f um above the top row" $above]
  }

  set west [lindex $columns 0]
  lappend regions [list $west [lindex $tops 0] $east $core_y1]
  for {set row 1} {$row < 6} {incr row} {
    lappend regions [list $west [lindex $tops $row] $east [expr {[lindex $tops [expr {$row - 1}]] - $height}]]
  }
  lappend regions [list [expr {$west + $width}] [expr {[lindex $tops 5] - $height}] [lindex $columns 1] $core_y1]
} else {
  fail channels "the channels are not judged while the macros stand out of their grid"
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The corridor is the north half of the east strip, east of the macro block.
set corridor [list $east [expr {($core_y0 + $core_y1) / 2}] $core_x1 $core_y1]

set soft {}
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft $area
  } else {
    lappend hard $area
  }
}
set uncovered 0
foreach region $regions {
  if {![covered $region $soft]} {
    incr uncovered
  }
}
if {$uncovered} {
  fail keepouts "$uncovered of [llength $regions] channels have no soft blockage over them"
} elseif {[llength $regions]} {
  pass keepouts "soft blockages over all [llength $regions] channels"
}
if {![covered $corridor $hard]} {
  fail keepouts "the north half of the east strip has no placement blockage"
} else {
  pass keepouts "placement blockage over the north half of the east strip"
}

set in_channels 0
set in_corridor 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set physical [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
  if {!$physical && [overlaps $box {*}$corridor]} {
    incr in_corridor
    if {$in_corridor <= 5} {
      fail keepouts "[$inst getName] ([$master getName]) lies in the routing corridor"
    }
  }
  set allowed [expr {$physical || [repeater $inst] ||
    [regexp {__(s?dlclkp|conb)_} [$master getName]] ||
    ([string match u_page_store* [$inst getName]] && [$master isSequential])}]
  if {$allowed} {
    continue
  }
  foreach region $regions {
    if {[overlaps $box {*}$region]} {
      incr in_channels
      if {$in_channels <= 5} {
        fail keepouts "[$inst getName] ([$master getName]) lies in a macro channel"
      }
      break
    }
  }
}
if {$in_corridor > 5 || $in_channels > 5} {
  fail keepouts "$in_corridor cells in the corridor and $in_channels in the channels in all"
}
if {!$in_corridor} {
  pass keepouts "no cell in the routing corridor"
}
if {!$in_channels && [llength $regions]} {
  pass keepouts "only buffers, clock cells, ties and read capture registers in the channels"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set misplaced  0
set counted    0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    incr misplaced
    fail pins "$name has no pin"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y     [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side  [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {[$net getSigType] in {POWER GROUND}} {
    if {$layer ne "met5"} {
      incr misplaced
      fail pins "supply pin $name is on $layer, not met5"
    }
    continue
  }
  incr counted
  set problem ""
  if {$layer ni {met1 met2 met3 met4}} {
    set problem "on $layer, above met4"
  } elseif {[string match in_* $name]} {
    if {$side ne "west" || $y < 0.2 * $die_height - 1 || $y > 0.5 * $die_height + 1} {
      set problem [format "at %s y %.1f um, not on the lower middle of the west edge" $side $y]
    }
  } elseif {[string match out_* $name]} {
    if {$side ne "east" || $y > 0.5 * $die_height} {
      set problem [format "at %s y %.1f um, not on the south half of the east edge" $side $y]
    }
  } elseif {$name eq "clk"} {
    if {$side ne "south" || abs($x - $die_width / 2) > 5.0} {
      set problem [format "at %s x %.1f um, not at the centre of the south edge" $side $x]
    }
  } elseif {[regexp {^(rst_n|scan_en|scan_in|scan_out)} $name]} {
    if {$side ne "south" || abs($x - $die_width / 2) > 200.0} {
      set problem [format "at %s x %.1f um, not near the middle of the south edge" $side $x]
    }
  } else {
    set problem "is not a port of the plan"
  }
  if {$problem ne ""} {
    incr misplaced
    if {$misplaced <= 10} {
      fail pins "$name $problem"
    }
  }
}
if {$misplaced} {
  fail pins "$misplaced of $counted signal pins misplaced"
} else {
  pass pins "$counted signal pins on their edges, on met1 to met4; supply pins on met5"
}

# ----------------------------------------------------------------------------
# Power grid layers
# ----------------------------------------------------------------------------
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        dict incr grid_layers [[$sbox getTechLayer] getName]
      }
    }
  }
}
set layers [lsort [dict keys $grid_layers]]
if {$layers ne {met1 met4 met5}} {
  fail grid "power grid on {$layers}, not on met1 rails with met4 and met5 straps"
} else {
  pass grid "power grid on met1 rails, met4 and met5 straps"
}

# ----------------------------------------------------------------------------
# Signal wire layers
# ----------------------------------------------------------------------------
# Routed signal nets are read from the DEF text, which is faster than
# decoding every wire.
set handle  [open $::env(CHECK_DEF)]
set section ""
set wires   [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|END)\M} $line -> word]} {
    set section [expr {$word eq "NETS" ? "nets" : ""}]
    continue
  }
  if {$section eq "nets"} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
      dict incr wires $layer
    }
  }
}
close $handle
set above [lsearch -all -inline -not -regexp [dict keys $wires] {^(li1|met[1-4])$}]
if {[llength $above]} {
  fail layers "signal wires on [lsort $above], above met4"
} elseif {[dict size $wires]} {
  pass layers "signal wires on [lsort [dict keys $wires]] only"
} else {
  pass layers "no signal wires yet, and the settings hold routing to met1 to met4"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Sinks of a net through repeaters: {pins ports}
proc fanout {net} {
  set pins {}
  set ports {}
  set visited [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  list $pins $ports
}

proc from_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [repeater [$driver getInst]]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops [dict create]
set clock_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__se?df} $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {__s?dlclkp} $master]} {
    lappend clock_gates $inst
  } elseif {[regexp {__e?df[a-z]+_\d+$} $master]} {
    fail scan "[$inst getName] ($master) is a flop without scan"
  }
}
set total [dict size $scan_flops]

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail "scan_out\[$chain\]"
  if {$head eq "NULL" || [$block findBTerm $tail] eq "NULL"} {
    fail scan "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net    [$head getNet]
  set length 0
  set status ""
  while {$status eq ""} {
    lassign [fanout $net] pins ports
    set scd {}
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend scd $pin
      }
    }
    set outputs [lsearch -all -inline $ports scan_out*]
    if {[llength $scd] == 0 && $outputs eq [list $tail]} {
      set status done
    } elseif {[llength $scd] != 1 || [llength $outputs]} {
      set status "branches after $length flops ([llength $scd] scan inputs, scan outputs {$outputs})"
    } else {
      set inst [[lindex $scd 0] getInst]
      set name [$inst getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        set status "meets $name twice or off the scan flops"
      } else {
        dict set scan_flops $name 1
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
      }
    }
  }
  if {$status ne "done"} {
    fail scan "chain $chain $status"
    continue
  }
  lappend lengths $length
  if {[from_port [$last findITerm D]] eq "rst_n"} {
    fail scan "chain $chain ends on [$last getName], the first stage of the reset synchronizer"
  }
}

set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {[llength $lengths] == 8} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > max(1, 0.01 * $longest)} {
    fail scan "chain lengths $lengths are not near equal"
  } elseif {$unchained} {
    fail scan "$unchained of $total scan flops are in no chain"
  } else {
    pass scan "eight chains of $shortest to $longest flops hold all $total scan flops"
  }
}

lassign [fanout [[$block findBTerm scan_en] getNet]] pins ports
set enables [dict create]
foreach pin $pins {
  dict set enables [[$pin getInst] getName] [[$pin getMTerm] getName]
}
set missing 0
foreach name [dict keys $scan_flops] {
  if {![dict exists $enables $name] || [dict get $enables $name] ne "SCE"} {
    incr missing
  }
}
foreach inst $clock_gates {
  if {![dict exists $enables [$inst getName]]} {
    incr missing
  }
}
if {$missing} {
  fail scan "$missing scan flops or clock gates do not take scan_en at SCE"
} else {
  pass scan "scan_en reaches every SCE and [llength $clock_gates] clock gates"
}

set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$widest > 100} {
  fail scan "a net of the scan_en tree has $widest loads"
} else {
  pass scan "scan_en is a buffer tree of at most $widest loads a net"
}

verdict
