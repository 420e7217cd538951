# ============================================================================
# clock_tree.tcl : register and SRAM branches of the clock tree
# ============================================================================

source [file join [file dirname [info script]] padding.tcl]

# The flow sources this file inside a procedure, so the values that the
# procedures below share are declared global.
global block dbu core hub_drivers hub_feeds feed_nets wire_cap trunk_cell fan_cells leaf_cells pad_cells feed_wire stage_load \
       stage_wire group_reach trunk_feeds copy_span \
       leaf_sinks leaf_load gate_load stand_in_load fan_load logic_region \
       tree_cells leaf_count chain_count hub_count pad_count \
       children sinks_of mean_of latest_of input_caps stacks

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# Tree cells, and the leaf cells with the load (pF) up to which each is used
set cell_prefix     sky130_fd_sc_hd__
set trunk_cell      ${cell_prefix}clkbuf_16
set group_cell      ${cell_prefix}clkbuf_4
set leaf_cells      [list ${cell_prefix}clkbuf_4 0.015 ${cell_prefix}clkbuf_8 0.050 ${cell_prefix}clkbuf_16 1.0]

# Delay cells for balancing, with their delay at the slow corner when they
# drive one clock input (ns), longest first
set pad_cells       [list ${cell_prefix}clkdlybuf4s50_2 0.98 ${cell_prefix}clkdlybuf4s25_2 0.58 \
                          ${cell_prefix}clkdlybuf4s15_2 0.46 ${cell_prefix}clkbuf_2 0.28]

# Clock wires are estimated on met3 until they are routed (pF per um).
set wire_cap        0.000215

# A leaf drives at most this many clock pins and this load (pF), which keeps
# the clock pin slew under 150 ps at the typical corner.
set leaf_sinks      32
set leaf_load       0.120

# Load limits (pF) of a clock gate, or of the buffer that stands in for one
# over ungated registers, and of the fan buffers of a spread clock gate. An
# sdlclkp_4 has about a quarter of a clkbuf_16's drive, so above 25 fF a
# gate drives one fan beside it, which drives the leaves.
set gate_load       0.025
set stand_in_load   0.100
set fan_load        0.260
set fan_cells       [list ${cell_prefix}clkbuf_4 0.020 ${cell_prefix}clkbuf_8 0.120 ${cell_prefix}clkbuf_16 1.0]

# Largest load of one clkbuf_16 within the slew limit of 0.5 ns at the slow
# corner (pF), and the longest wire of one stage where a branch runs far (um)
set stage_load      0.320
set feed_wire       1200.0

# Longest wire of one stage below the branch points (um), and the reach of
# a group of loads that one repeater takes over (um). Fans and the feeds of
# the large gates of 1.18 to 2.35 mm broke the 0.5 ns slew limit at the
# slow corner once extracted, and none under 1.1 mm did (run R23).
set stage_wire      1100.0
set group_reach     200.0

# Longest side of the box of registers behind one clock gate (um). The
# registers of a wider gate are split into parts within it, and each part
# gets a copy of the gate at its centroid, with the same enable and test
# enable, so that no gate drives more than one stage of about 400 um.
set copy_span       400.0

# Clock gates with at least this many registers need two levels of fans, so
# they are fed from the level-1 branch points directly, at most
# express_fanout of them on each buffer from the root.
set express_size    150
set express_fanout  4

# Group drivers (clock gates and their stand-ins) on one buffer of the last
# branch points. The 44 key gates of the context table and the ingress
# stand at nearly one point, and one buffer drove 39 of them at 0.506 to
# 0.518 ns of slew at the slow corner once extracted (run R29).
set hub_drivers     12

# Buffers of the last branch points on one wire from the level above. With
# the gates copied per cluster, one level-3 wire fed up to 30 of them at
# 0.53 ns of slew at the slow corner (run R31e), so the buffer above is
# doubled beside itself for every further hub_feeds of them.
set hub_feeds       16

# Rounds of balancing by delay cells
set balance_rounds  3

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc um {value} {
  expr {round($value * $::dbu)}
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc input_cap {master pin} {
  global input_caps
  if {![info exists input_caps($master/$pin)]} {
    set input_caps($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
  }
  return $input_caps($master/$pin)
}

proc sink_of {iterm} {
  set master [[$iterm getInst] getMaster]
  lassign [pin_point $iterm] x y
  list $x $y [input_cap [$master getName] [[$iterm getMTerm] getName]] $iterm
}

# Rectilinear spanning tree length of a list of {x y ...} points
proc span_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [lrepeat $count 0]
  set best   [lrepeat $count 1e30]
  lset best 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    set low 1e30
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && [lindex $best $i] < $low} {
        set low  [lindex $best $i]
        set next $i
      }
    }
    lset inside $next 1
    set total [expr {$total + $low}]
    lassign [lindex $points $next] nx ny
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $nx) + abs($y - $ny)}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
    }
  }
  return $total
}

proc centroid {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  list [expr {$sx / $count}] [expr {$sy / $count}]
}

# Load of a driver at origin, or at the centroid of its sinks, in pF
proc net_load {points {origin {}}} {
  if {![llength $origin]} {
    set origin [centroid $points]
  }
  set load [expr {[span_length [concat [list $origin] $points]] * $::wire_cap}]
  foreach point $points {
    set load [expr {$load + [lindex $point 2]}]
  }
  return $load
}

# Recursive bisection at the median of the longer side, until every part
# holds at most max_count points and loads its driver with at most max_load
proc bisect {points max_count max_load {origin {}}} {
  set count [llength $points]
  if {$count <= 1 || ($count <= $max_count && [net_load $points $origin] <= $max_load)} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half   [expr {$count / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_load $origin] \
         [bisect [lrange $sorted $half end] $max_count $max_load $origin]
}

# Recursive bisection at the median of the longer side, until the box of
# every part is at most max_span on its longer side
proc split_span {points max_span} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 1 || max($width, $height) <= $max_span} {
    return [list $points]
  }
  set axis   [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half   [expr {[llength $points] / 2}]
  concat [split_span [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
         [split_span [lrange $sorted $half end] $max_span]
}

# A placed clock cell on the row nearest to (x, y), and the net that it
# drives. Cells asked for at one point, such as the buffers of one branch
# point, are stacked in the rows above and below it.
proc tree_cell {master_name name x y} {
  global block core stacks
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  set site   [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set point "$x $y"
  set count [expr {[info exists stacks($point)] ? $stacks($point) : 0}]
  set stacks($point) [expr {$count + 1}]
  set offset [expr {($count + 1) / 2 * ($count % 2 ? 1 : -1) * $row_height}]
  set ix [expr {[um $x] - [$master getWidth] / 2}]
  set iy [expr {[um $y] - $row_height / 2 + $offset}]
  set ix [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $ix))}]
  set iy [expr {max([$core yMin], min([$core yMax] - $row_height, $iy))}]
  set ix [expr {[$core xMin] + ($ix - [$core xMin]) / $site_width * $site_width}]
  set row [expr {round(double($iy - [$core yMin]) / $row_height)}]
  set iy [expr {[$core yMin] + $row * $row_height}]
  $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
  $inst setLocation $ix $iy
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  lappend ::tree_cells $inst
  return $inst
}

proc in_rows {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[um $x] >= [$box xMin] && [um $x] <= [$box xMax] && [um $y] >= [$box yMin] && [um $y] <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Clock input of a buffer or a clock gate
proc input_of {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 957 "[$inst getName] has no clock input."
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
}

# Spare flops are marked against repair, which also refuses new wiring.
proc attach {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc inst_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pick_cell {cells load} {
  foreach {cell limit} $cells {
    if {$load <= $limit} {
      return $cell
    }
  }
  lindex $cells end-1
}

# A chain of buffers from start towards target, one for every feed_wire of
# the way, along the rows first (xy) or up the channel first (yx), so that
# each stage keeps within the slew limit. The last buffer is of the given
# cell and drives the target's loads. Returns the first buffer and the net
# of the last.
proc buffer_chain {start target order prefix cell {piece_wire {}}} {
  global feed_wire trunk_cell
  if {$piece_wire eq ""} {
    set piece_wire $feed_wire
  }
  lassign $start x0 y0
  lassign $target x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set pieces [expr {max(1, int(ceil($length / $piece_wire)))}]
  lassign [expr {$order eq "xy" ? [list $x1 $y0] : [list $x0 $y1]}] xc yc
  set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
  set head  {}
  set net   {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set along [expr {$length * $piece / $pieces}]
    if {$along <= $first} {
      set share [expr {$first > 0 ? $along / $first : 0.0}]
      set point [list [expr {$x0 + ($xc - $x0) * $share}] [expr {$y0 + ($yc - $y0) * $share}]]
    } else {
      set share [expr {($along - $first) / ($length - $first)}]
      set point [list [expr {$xc + ($x1 - $xc) * $share}] [expr {$yc + ($y1 - $yc) * $share}]]
    }
    set master [expr {$piece == $pieces - 1 ? $cell : $trunk_cell}]
    set buffer [tree_cell $master ${prefix}_[incr ::chain_count] {*}$point]
    if {$head eq ""} {
      set head $buffer
    } else {
      attach [input_of $buffer] $net
    }
    set net [output_net $buffer]
  }
  list $head $net
}

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  utl::error FLW 950 "Expected one clock, found [llength $clocks]."
}
set clock_port [$block findBTerm [get_full_name [get_property [lindex $clocks 0] sources]]]
set root_net   [$clock_port getNet]
lassign [pin_point [lindex [$clock_port getBPins] 0]] root_x root_y

# Clock pins on the port's net, by kind
set srams       {}
set sram_pins   {}
set gates       {}
set free_pins   {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
    if {$inst ni $srams} {
      lappend srams $inst
    }
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    lappend gates $inst
  } elseif {[$master isSequential]} {
    lappend free_pins $iterm
  } else {
    utl::error FLW 951 "The clock reaches [$inst getName] ([$master getName]), which is no clock sink."
  }
}

# The read capture registers, found from each SRAM read output through
# buffers and inverters, ride the SRAM branch.
set capture_regs [dict create]
foreach sram $srams {
  foreach iterm [$sram getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT"} {
          continue
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isSequential]} {
          dict set capture_regs $inst $sram
        } else {
          foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
  }
}

# Other registers in the macro channels, such as the lanes' copies of the
# bank selects, hang from the SRAM nearest to them on the same branch.
set block_south 1e30
set block_east  0.0
foreach sram $srams {
  set block_south [expr {min($block_south, [[$sram getBBox] yMin] / double($dbu))}]
  set block_east  [expr {max($block_east, [[$sram getBBox] xMax] / double($dbu))}]
}
foreach iterm $free_pins {
  set inst [$iterm getInst]
  lassign [pin_point $iterm] x y
  if {[dict exists $capture_regs $inst] || $y < $block_south || $x > $block_east} {
    continue
  }
  set best ""
  foreach sram $srams {
    lassign [inst_point $sram] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best    $sram
      set nearest $distance
    }
  }
  dict set capture_regs $inst $best
}

set sram_sinks {}
set reg_sinks  {}
foreach iterm $free_pins {
  if {[dict exists $capture_regs [$iterm getInst]]} {
    lappend sram_sinks [sink_of $iterm]
  } else {
    lappend reg_sinks [sink_of $iterm]
  }
}
foreach iterm $sram_pins {
  lappend sram_sinks [sink_of $iterm]
}
if {[llength $sram_sinks] != [llength $sram_pins] + [dict size $capture_regs]} {
  utl::error FLW 952 "Some read capture registers are not on the clock port's net."
}

# Registers behind each clock gate
set gate_sinks [dict create]
foreach gate $gates {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    if {![[[$iterm getInst] getMaster] isSequential]} {
      utl::error FLW 953 "Clock gate [$gate getName] drives [[$iterm getInst] getName], which is no register."
    }
    lappend sinks [sink_of $iterm]
  }
  dict set gate_sinks $gate $sinks
}

# Copies of the wide clock gates
set copy_count 0
foreach gate $gates {
  set parts [split_span [dict get $gate_sinks $gate] $copy_span]
  if {[llength $parts] < 2} {
    continue
  }
  dict set gate_sinks $gate [lindex $parts 0]
  set index 0
  foreach part [lrange $parts 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy[incr index]"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gate getName]_copy${index}_clk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      attach [lindex $sink 3] $net
    }
    $copy setPlacementStatus PLACED
    lappend copies $copy
    dict set gate_sinks $copy $part
    incr copy_count
  }
}
if {$copy_count} {
  lappend gates {*}$copies
}
utl::info FLW 960 "Clock gates wider than $copy_span um: $copy_count copies added."

utl::info FLW 954 "Clock sinks: [llength $reg_sinks] ungated registers, [llength $gates] clock gates\
  with [llength [concat {*}[dict values $gate_sinks]]] registers, [llength $sram_pins] SRAM clock pins\
  and [dict size $capture_regs] read capture registers."

# ----------------------------------------------------------------------------
# Leaf clusters
# ----------------------------------------------------------------------------
set tree_cells  {}
set leaf_count  0
set chain_count 0

# Each cluster gets a leaf buffer at its centroid, and the leaf buffer
# becomes a sink of the level above.
proc make_leaves {sinks prefix} {
  global leaf_sinks leaf_load leaf_cells leaf_count
  set leaves {}
  foreach cluster [bisect $sinks $leaf_sinks $leaf_load] {
    lassign [centroid $cluster] x y
    set cell [pick_cell $leaf_cells [net_load $cluster]]
    set leaf [tree_cell $cell ${prefix}_leaf_[incr leaf_count] $x $y]
    set net  [output_net $leaf]
    foreach sink $cluster {
      attach [lindex $sink 3] $net
    }
    lappend leaves [sink_of [input_of $leaf]]
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Register branch: leaves, clock gates and their stand-ins
# ----------------------------------------------------------------------------
# A clock gate stands at the centroid of its registers and drives their
# leaf buffers. Where its registers lie too far apart for that, it drives
# fan buffers beside it, each of which drives a part of the leaves, and a
# gate with more fans than it can drive gets a second level of them. A
# leaf too far away for one fan gets a chain of them.
proc fan_out {driver loads prefix} {
  global gate_load fan_load
  set origin [inst_point $driver]
  if {[net_load $loads $origin] <= $gate_load} {
    return $loads
  }
  set parts [bisect $loads [llength $loads] $fan_load $origin]
  while {1} {
    set fans {}
    foreach part $parts {
      set load [net_load $part $origin]
      set cell [pick_cell $::fan_cells [expr {min($load, $fan_load)}]]
      if {$load > $::stage_load} {
        lassign [buffer_chain $origin [centroid $part] xy ${prefix}_fan $cell] fan net
      } else {
        set fan [tree_cell $cell ${prefix}_fan_[incr ::chain_count] {*}$origin]
        set net [output_net $fan]
      }
      foreach load $part {
        attach [lindex $load 3] $net
      }
      lappend fans [sink_of [input_of $fan]]
    }
    if {[llength $fans] == 1 || [net_load $fans $origin] <= $gate_load} {
      return $fans
    }
    set parts [bisect $fans [expr {([llength $fans] + 1) / 2}] $gate_load $origin]
  }
}

set group_drivers   {}
set express_drivers {}
foreach gate $gates {
  set sinks [dict get $gate_sinks $gate]
  lassign [centroid $sinks] x y
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {[um $x] - $width / 2}] [um $y]
  set net [[$gate findITerm GCLK] getNet]
  foreach load [fan_out $gate [make_leaves $sinks clk_gate] clk_gate] {
    attach [lindex $load 3] $net
  }
  if {[llength $sinks] >= $express_size} {
    lappend express_drivers [sink_of [$gate findITerm CLK]]
  } else {
    lappend group_drivers [sink_of [$gate findITerm CLK]]
  }
}

# Ungated registers get a buffer in place of the clock gate, so that gated
# and ungated registers have the same number of stages.
set free_count 0
foreach group [bisect [make_leaves $reg_sinks clk_free] 1000 $stand_in_load] {
  lassign [centroid $group] x y
  set stand_in [tree_cell $group_cell clk_free_group_[incr free_count] $x $y]
  foreach load $group {
    attach [lindex $load 3] [output_net $stand_in]
  }
  lappend group_drivers [sink_of [input_of $stand_in]]
}

# ----------------------------------------------------------------------------
# Register branch: H-tree over the logic region
# ----------------------------------------------------------------------------
# Every branch point of the H-tree holds one buffer for each branch that
# leaves it, so that each buffer drives a single wire to the next branch
# point. The tree halves the logic region at every level and keeps branch
# points only at some levels, so that the wires are 0.7 to 1.3 mm long.
set macro_south [$core yMax]
foreach sram $srams {
  set macro_south [expr {min($macro_south, [[$sram getBBox] yMin])}]
}
set logic_region [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                       [expr {[$core xMax] / double($dbu)}] [expr {$macro_south / double($dbu)}]]

proc halves {region} {
  lassign $region x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set xm [expr {($x0 + $x1) / 2.0}]
    return [list [list $x0 $y0 $xm $y1] [list $xm $y0 $x1 $y1]]
  }
  set ym [expr {($y0 + $y1) / 2.0}]
  list [list $x0 $y0 $x1 $ym] [list $x0 $ym $x1 $y1]
}

proc descendants {region levels} {
  set parts [list $region]
  for {set level 0} {$level < $levels} {incr level} {
    set parts [concat {*}[lmap part $parts {halves $part}]]
  }
  return $parts
}

proc region_center {region} {
  lassign $region x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# Drivers that fall in a region, those beyond the logic region counted in
# its nearest part
proc drivers_in {region drivers} {
  lassign $region x0 y0 x1 y1
  lassign $::logic_region lx0 ly0 lx1 ly1
  set inside {}
  foreach driver $drivers {
    lassign $driver x y
    set x [expr {min(max($x, $lx0), $lx1 - 0.001)}]
    set y [expr {min(max($y, $ly0), $ly1 - 0.001)}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend inside $driver
    }
  }
  return $inside
}

# Branch points after the root at levels 1 and 3, and the last buffers
# drive the group drivers of regions at level 7 (162 um square).
set hub_steps {1 2 4}
set hub_count 0

# The net that takes the next buffer of a last branch point. After every
# hub_feeds buffers, the buffer that drives the wire from above is doubled
# beside itself, and the copy takes the next ones.
proc feed_net {net} {
  global feed_nets
  set key [$net getName]
  if {![info exists feed_nets($key)]} {
    set feed_nets($key) [list $net 0]
  }
  lassign $feed_nets($key) current count
  if {$count == $::hub_feeds} {
    set parent [[$net getFirstOutput] getInst]
    set copy [tree_cell [[$parent getMaster] getName] clk_reg_hub_[incr ::hub_count] {*}[inst_point $parent]]
    attach [input_of $copy] [[input_of $parent] getNet]
    lappend ::trunk_feeds $copy
    set current [output_net $copy]
    set count 0
  }
  set feed_nets($key) [list $current [expr {$count + 1}]]
  return $current
}

proc grow_htree {region hub net drivers steps} {
  global hub_count
  set steps [lassign $steps step]
  foreach part [descendants $region $step] {
    set inside [drivers_in $part $drivers]
    if {![llength $inside]} {
      continue
    }
    set target [region_center $part]
    if {![llength $steps]} {
      foreach group [bisect $inside $::hub_drivers $::fan_load $hub] {
        set load [net_load $group $hub]
        set feed [tree_cell [pick_cell $::fan_cells $load] clk_reg_hub_[incr hub_count] {*}$hub]
        attach [input_of $feed] [feed_net $net]
        foreach driver $group {
          attach [lindex $driver 3] [output_net $feed]
        }
      }
    } else {
      set feed [tree_cell $::trunk_cell clk_reg_hub_[incr hub_count] {*}$hub]
      attach [input_of $feed] $net
      lappend ::trunk_feeds $feed
      grow_htree $part $target [output_net $feed] $inside $steps
    }
  }
}

# The root buffer stands at the clock port and drives both branches.
set root [tree_cell $trunk_cell clk_root $root_x [expr {$root_y + 5.0}]]
attach [input_of $root] $root_net
set root_out [output_net $root]
# The branch point of the root stands 300 um up the logic region, so that
# the first branches of the H-tree stay within the slew limit (they reached
# 0.51 to 0.53 ns at the slow corner from the pin, run R23).
set trunk_feeds {}
set root_hub [list $root_x [expr {$root_y + 300.0}]]
grow_htree $logic_region $root_hub $root_out $group_drivers $hub_steps

# The large clock gates skip the later branch points.
foreach half [descendants $logic_region [lindex $hub_steps 0]] {
  set hub [region_center $half]
  foreach part [bisect [drivers_in $half $express_drivers] $express_fanout 1.0] {
    if {![llength $part]} {
      continue
    }
    set feed [tree_cell $trunk_cell clk_reg_hub_[incr hub_count] {*}$root_hub]
    attach [input_of $feed] $root_out
    foreach driver $part {
      set branch [tree_cell [pick_cell $fan_cells [net_load [list $driver] $hub]] \
                    clk_reg_hub_[incr hub_count] {*}$hub]
      attach [input_of $branch] [output_net $feed]
      attach [lindex $driver 3] [output_net $branch]
    }
  }
}

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
# Every SRAM clock pin gets a leaf of its own, and the read capture
# registers of each macro get theirs, so that the branch stays lightly
# loaded.
set sram_groups [dict create]
foreach sink $sram_sinks {
  set iterm [lindex $sink 3]
  set inst  [$iterm getInst]
  if {[dict exists $capture_regs $inst]} {
    dict lappend sram_groups [dict get $capture_regs $inst] $sink
  } else {
    dict lappend sram_groups "$inst [[$iterm getMTerm] getName]" $sink
  }
}
set sram_leaves {}
dict for {key sinks} $sram_groups {
  lappend sram_leaves {*}[make_leaves $sinks clk_sram]
}

# The branch climbs the channels between the macro columns. Each channel
# holds a branch point in the row channel between every two macro rows,
# and each leaf hangs from the branch point nearest to it, with a buffer
# of its own there.
set columns {}
set rows    {}
foreach sram $srams {
  set box    [$sram getBBox]
  set column [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  set row    [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  if {$column ni $columns} {
    lappend columns $column
  }
  if {$row ni $rows} {
    lappend rows $row
  }
}
set columns [lsort -real -index 0 $columns]
set rows    [lsort -real -index 0 $rows]

set channels {}
for {set column 1} {$column < [llength $columns]} {incr column} {
  lappend channels [expr {([lindex $columns [expr {$column - 1}] 1] + [lindex $columns $column 0]) / 2.0}]
}
set gaps {}
for {set row 1} {$row < [llength $rows]} {incr row 2} {
  lappend gaps [expr {([lindex $rows [expr {$row - 1}] 1] + [lindex $rows $row 0]) / 2.0}]
}

proc nearest {values value} {
  set best [lindex $values 0]
  foreach candidate $values {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

set hub_leaves [dict create]
foreach leaf $sram_leaves {
  lassign $leaf x y
  dict lappend hub_leaves [list [nearest $channels $x] [nearest $gaps $y]] $leaf
}

proc sram_feed {hub net target order {cell {}}} {
  if {$cell eq ""} {
    set cell $::trunk_cell
  }
  lassign [buffer_chain $hub $target $order clk_sram_hub $cell] head out
  attach [input_of $head] $net
  return $out
}

# The branch points are fed from one point south of the block, between
# the channels, and that point from the root. Long wires get repeaters, up
# the channels or along the row channels, where the rows have room.
set base [list [expr {([lindex $channels 0] + [lindex $channels end]) / 2.0}] \
               [expr {[lindex $rows 0 0] - 10.0}]]
set base_net [sram_feed $root_hub $root_out $base yx]
dict for {hub leaves} $hub_leaves {
  set hub_net [sram_feed $base $base_net $hub xy]
  foreach leaf $leaves {
    set target [lrange $leaf 0 1]
    set order  [expr {abs([lindex $leaf 1] - [lindex $hub 1]) < abs([lindex $leaf 0] - [lindex $hub 0]) ? "yx" : "xy"}]
    set load   [net_load [list $leaf] $hub]
    set cell   [pick_cell $fan_cells [expr {min($load, $feed_wire * $wire_cap)}]]
    attach [lindex $leaf 3] [sram_feed $hub $hub_net $target $order $cell]
  }
}

# ----------------------------------------------------------------------------
# Long stages
# ----------------------------------------------------------------------------
# Loads of the register branch that lie too far from their driver are
# grouped by place, and each far group is reached through a chain of
# repeaters of its own.
proc reach_groups {points reach} {
  set count [llength $points]
  if {$count <= 1 || [span_length [concat [list [centroid $points]] $points]] <= $reach} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set half   [expr {$count / 2}]
  concat [reach_groups [lrange $sorted 0 [expr {$half - 1}]] $reach] \
         [reach_groups [lrange $sorted $half end] $reach]
}

set repeated 0
foreach driver [concat $tree_cells $gates] {
  if {[string match clk_sram* [$driver getName]] || [string match clk_root* [$driver getName]] ||
      $driver in $trunk_feeds} {
    continue
  }
  set net [output_net $driver]
  if {$net eq "NULL"} {
    continue
  }
  set origin [inst_point $driver]
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [sink_of $iterm]
    }
  }
  if {![llength $loads] || [span_length [concat [list $origin] $loads]] <= $stage_wire} {
    continue
  }
  foreach group [reach_groups $loads $group_reach] {
    lassign [centroid $group] gx gy
    set distance [expr {abs($gx - [lindex $origin 0]) + abs($gy - [lindex $origin 1])}]
    set span     [span_length [concat [list $origin] $group]]
    if {$span <= $stage_wire} {
      continue
    }
    # Repeaters stand at even steps of the way, rows first, the last of
    # them sized for its wire and the group.
    set segments [expr {max(2, int(ceil($span / $stage_wire)))}]
    set feed     $net
    lassign $origin x0 y0
    set turn [expr {abs($gx - $x0)}]
    for {set step 1} {$step < $segments} {incr step} {
      set along [expr {$distance * $step / $segments}]
      if {$along <= $turn} {
        set point [list [expr {$x0 + ($gx > $x0 ? $along : -$along)}] $y0]
      } else {
        set rise [expr {$along - $turn}]
        set point [list $gx [expr {$y0 + ($gy > $y0 ? $rise : -$rise)}]]
      }
      set cell [expr {$step == $segments - 1 ? [pick_cell $fan_cells [net_load $group $point]] : $trunk_cell}]
      set repeater [tree_cell $cell clk_reach_[incr ::chain_count] {*}$point]
      attach [input_of $repeater] $feed
      set feed [output_net $repeater]
    }
    foreach load $group {
      attach [lindex $load 3] $feed
    }
    incr repeated
  }
}
utl::info FLW 959 "Long clock stages split: $repeated groups of loads moved onto repeaters."

utl::info FLW 955 "Clock tree cells placed: [llength $tree_cells]."

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]

# Tree nodes below each node, and the clock pins that each leaf drives
proc walk_tree {root} {
  global children sinks_of
  array unset children
  array unset sinks_of
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue node]
    set children($node) {}
    set sinks_of($node) {}
    foreach iterm [[output_net $node] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
        lappend sinks_of($node) "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend children($node) $inst
        lappend queue $inst
      }
    }
  }
}

# Mean clock arrival at the pins of each leaf, and the latest below each
# node. The router puts the vertical clock wires on met4, which makes the
# SRAM branch, most of whose wire is vertical, earlier than an estimate on
# met3 alone. Balanced on the mean of both estimates, the routed SRAM branch
# came 0.2 ns early and the skew at the slow corner was 0.645 ns (run R25),
# so the tree is balanced on the router's own estimate, which the tool
# include names in CLOCK_WIRE_ESTIMATE.
proc measure_tree {root} {
  global children sinks_of mean_of latest_of
  walk_tree $root
  array unset mean_of
  eval $::env(CLOCK_WIRE_ESTIMATE)
  estimate_parasitics -placement
  foreach node [array names sinks_of] {
    if {![llength $sinks_of($node)]} {
      continue
    }
    set total 0.0
    foreach pin $sinks_of($node) {
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    set mean_of($node) [expr {$total / [llength $sinks_of($node)]}]
  }
  latest_below $root
}

proc latest_below {node} {
  global children mean_of latest_of
  set latest [expr {[info exists mean_of($node)] ? $mean_of($node) : -1e30}]
  foreach child $children($node) {
    set latest [expr {max($latest, [latest_below $child])}]
  }
  set latest_of($node) $latest
}

# Delay cells go in front of the highest node whose leaves are all early,
# so that few are needed.
set pad_count 0
proc pad_tree {node target padded} {
  global children latest_of pad_cells pad_count
  set missing [expr {$target - $latest_of($node) - $padded}]
  foreach {cell delay} $pad_cells {
    while {$missing >= $delay} {
      set input [input_of $node]
      lassign [inst_point $node] x y
      set pad [tree_cell $cell clk_pad_[incr pad_count] $x $y]
      attach [input_of $pad] [$input getNet]
      attach $input [output_net $pad]
      set missing [expr {$missing - $delay}]
      set padded  [expr {$padded + $delay}]
    }
  }
  foreach child $children($node) {
    pad_tree $child $target $padded
  }
}

for {set round 1} {$round <= $balance_rounds} {incr round} {
  measure_tree $root
  set pads_before $pad_count
  pad_tree $root $latest_of($root) 0.0
  utl::info FLW 956 [format "Balancing round %d: latest leaf %.3f ns, %d delay cells added." \
    $round $latest_of($root) [expr {$pad_count - $pads_before}]]
}

# Leaf means at the slow corner, with the derating of the constraints. The
# last estimate was the flow's own.
measure_tree $root
set means [lmap node [array names mean_of] {set mean_of($node)}]
utl::info FLW 958 [format "Clock tree of %d cells with %d delay cells: leaf means %.3f to %.3f ns." \
  [llength $tree_cells] $pad_count [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Timing repair resizes or removes cells that were placed by hand, so the
# tree and the clock gates are kept as they are.
foreach inst [concat $tree_cells $gates] {
  [output_net $inst] setSigType CLOCK
  set_dont_touch [$inst getName]
  set_dont_touch [[output_net $inst] getName]
}

# Timing repair would also move the read capture registers away from the
# SRAM read outputs and their leaves, so they stay where they were placed.
foreach inst [dict keys $capture_regs] {
  $inst setPlacementStatus FIRM
}
