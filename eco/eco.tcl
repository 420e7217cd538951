# ============================================================================
# eco.tcl : host stream moved north on the routed base
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set core  [$block getCoreArea]

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------
# Extraction for the slow corner with maximum RC and the fast corner with
# minimum RC, as sign-off times them
source [file join [file dirname $::env(LAYOUT_SDC)] via_resistance.tcl]

proc extract_corners {} {
  via_resistances
  foreach {corner rules} [list slow $::env(ECO_RC_MAX) fast $::env(ECO_RC_MIN)] {
    set spef $::env(OBJECTS_DIR)/eco_$corner.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# Worst slack of the moved and retimed ports
proc report_ports {label} {
  set groups [list \
    "out_* outputs" [get_ports -filter "direction == output" out_*] \
    "out_ready"     [get_ports out_ready] \
    "in_* inputs"   [get_ports -filter "direction == input" in_*] \
    "in_ready"      [get_ports in_ready]]
  utl::info ECO 120 [format "%-8s %-14s %6s %10s %10s" $label ports count "setup ns" "hold ns"]
  foreach {name ports} $groups {
    set setup [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_max }]]
    set hold  [tcl::mathfunc::min {*}[lmap port $ports { get_property $port slack_min }]]
    utl::info ECO 120 [format "%-8s %-14s %6d %10.3f %10.3f" $label $name [llength $ports] $setup $hold]
  }
  utl::info ECO 120 [format "%-8s %-14s %6s %10.3f %10.3f" $label design "" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}

# The constraints are read again on the extracted base, so that the port
# budgets count from the mean arrival that sign-off will find.
extract_corners
read_sdc $::env(LAYOUT_SDC)
report_ports before

# Routes are kept from here on, and only the nets whose pins change are
# routed again at the end.
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Every net that the edits below touch, for rerouting
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

# ----------------------------------------------------------------------------
# Routing corridor
# ----------------------------------------------------------------------------
# The base keeps the corridor free with hard blockages east of the macro
# block. They are taken out, and the boxes they held are the only places
# where the moved nets get new cells outside the logic region.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set block_east [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]

set corridor {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL" || [$box xMin] < $block_east} {
    continue
  }
  lappend corridor [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}
if {![llength $corridor]} {
  utl::error ECO 101 "No hard placement blockage lies east of the macro block."
}
foreach box $corridor {
  utl::info ECO 102 [format "Corridor box %.2f %.2f %.2f %.2f um cleared." \
    {*}[lmap value $box { to_microns $value }]]
}

# ----------------------------------------------------------------------------
# Supply grid
# ----------------------------------------------------------------------------
# The grid's met1 rails stop where the corridor begins. New rows get rails on
# the nets that the same rail carries further west, joined to the met4 straps
# of that net that cross them by the grid's own via stack.
set rail_layer  [$tech findLayer met1]
set strap_layer [$tech findLayer met4]

set rails  [dict create]
set straps [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[$sbox getTechLayer] eq $rail_layer && [$sbox getWireShapeType] eq "FOLLOWPIN"} {
        dict set rails [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [list $swire [$sbox getDY]]
      } elseif {[$sbox getTechLayer] eq $strap_layer && [$sbox getWireShapeType] eq "STRIPE"} {
        dict lappend straps $swire [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
          [$sbox getDX] [$sbox yMin] [$sbox yMax]]
      }
    }
  }
}

# Straps of the rail's net that cross a rail from x1 to x2 at y
proc rail_straps {y x1 x2} {
  if {![dict exists $::rails $y]} {
    return {}
  }
  set swire [lindex [dict get $::rails $y] 0]
  set found {}
  foreach strap [dict get $::straps $swire] {
    lassign $strap x width low high
    if {$x - $width / 2 >= $x1 && $x + $width / 2 <= $x2 && $y >= $low && $y <= $high} {
      lappend found $x
    }
  }
  return $found
}

set stack {}
foreach {bottom top} {met1 met2 met2 met3 met3 met4} {
  foreach via [$block getVias] {
    if {[[$via getBottomLayer] getName] eq $bottom && [[$via getTopLayer] getName] eq $top} {
      lappend stack $via
      break
    }
  }
}
if {[llength $stack] != 3} {
  utl::error ECO 105 "The grid has no via stack from met1 to met4 to copy."
}

# ----------------------------------------------------------------------------
# Rows in the corridor
# ----------------------------------------------------------------------------
# The buffers need rows only in a lane along the east edge, so the rest of
# the corridor keeps its routing and gets no taps or rails. The rows follow
# the site grid and orientation of the rows beside them and keep the macro
# halo of the floorplan. A row is made only where straps reach both rails.
set lane_west [expr {[$core xMax] - [to_dbu 40.0]}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [to_dbu $halo_x]
set halo_y [to_dbu $halo_y]

set levels [dict create]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {![dict exists $levels $y]} {
    dict set levels $y [list [$row getSite] [$row getOrient] [lindex [$row getOrigin] 0]]
  }
}

set new_rows {}
set count 0
foreach box $corridor {
  lassign $box box_x1 box_y1 box_x2 box_y2
  foreach y [lsort -integer [dict keys $levels]] {
    lassign [dict get $levels $y] site orient origin
    set height [$site getHeight]
    set pitch  [$site getWidth]
    if {$y < $box_y1 || $y + $height > $box_y2} {
      continue
    }
    set x1 [expr {max($box_x1, $lane_west)}]
    foreach macro $macros {
      set edge [$macro getBBox]
      if {[$edge yMin] - $halo_y < $y + $height && [$edge yMax] + $halo_y > $y &&
          [$edge xMin] < $box_x2 && [$edge xMax] + $halo_x > $x1} {
        set x1 [expr {[$edge xMax] + $halo_x}]
      }
    }
    set x1 [expr {$origin + (($x1 - $origin + $pitch - 1) / $pitch) * $pitch}]
    set sites [expr {($box_x2 - $x1) / $pitch}]
    set x2 [expr {$x1 + $sites * $pitch}]
    if {$x2 - $x1 < [to_dbu 14.0] ||
        ![llength [rail_straps $y $x1 $x2]] ||
        ![llength [rail_straps [expr {$y + $height}] $x1 $x2]]} {
      continue
    }
    lappend new_rows [odb::dbRow_create $block ECO_ROW_$count $site $x1 $y $orient HORIZONTAL $sites $pitch]
    incr count
  }
}
if {![llength $new_rows]} {
  utl::error ECO 106 "No row fits the corridor lane."
}
utl::info ECO 103 "[llength $new_rows] rows added in the corridor."

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------
# Same tap cell and distance as the floorplan, each tap half a step in from
# the row's end.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_step   [to_dbu 14.0]
set taps 0
foreach row $new_rows {
  set span  [$row getBBox]
  set pitch [[$row getSite] getWidth]
  for {set x [expr {[$span xMin] + $tap_step / 2}]} \
      {$x + [$tap_master getWidth] <= [$span xMax]} {incr x $tap_step} {
    set x   [expr {$x - ($x - [$span xMin]) % $pitch}]
    set tap [odb::dbInst_create $block $tap_master ECO_TAP_$taps]
    $tap setOrient [$row getOrient]
    $tap setLocation $x [$span yMin]
    $tap setPlacementStatus FIRM
    incr taps
  }
}
utl::info ECO 104 "$taps well taps placed in the corridor rows."

# ----------------------------------------------------------------------------
# Supply rails
# ----------------------------------------------------------------------------
set added_rails 0
set added_vias  0
set done [dict create]
foreach row $new_rows {
  set span [$row getBBox]
  foreach y [list [$span yMin] [$span yMax]] {
    if {[dict exists $done $y,[$span xMin]]} {
      continue
    }
    dict set done $y,[$span xMin] 1
    lassign [dict get $rails $y] swire width
    odb::dbSBox_create $swire $rail_layer [$span xMin] [expr {$y - $width / 2}] \
      [$span xMax] [expr {$y + $width / 2}] FOLLOWPIN
    incr added_rails
    foreach x [rail_straps $y [$span xMin] [$span xMax]] {
      foreach via $stack {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      incr added_vias
    }
  }
}
utl::info ECO 107 "$added_rails rail pieces and $added_vias via stacks added to the grid."

# ----------------------------------------------------------------------------
# Host stream pins
# ----------------------------------------------------------------------------
# Every out_* pin moves north by the same distance, so that the lowest lands
# just above the middle of the east edge. Order and spacing stay as in the
# base, so each net gets the same length of new wire.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set host_pins {}
foreach bterm [$block getBTerms] {
  if {[string match out_* [$bterm getName]]} {
    lappend host_pins $bterm
  }
}

proc pin_box {bterm} {
  lindex [[lindex [$bterm getBPins] 0] getBoxes] 0
}

set lowest  [tcl::mathfunc::min {*}[lmap bterm $host_pins { [pin_box $bterm] yMin }]]
set highest [tcl::mathfunc::max {*}[lmap bterm $host_pins { [pin_box $bterm] yMax }]]
set shift   [expr {$middle + [to_dbu 10.0] - $lowest}]
if {$highest + $shift > [$core yMax]} {
  utl::error ECO 108 "The host stream pins do not fit on the north half of the east edge."
}

foreach bterm $host_pins {
  set box [pin_box $bterm]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  place_pin -pin_name [$bterm getName] -layer $layer \
    -location [list [to_microns $x] [to_microns [expr {$y + $shift}]]] -force_to_die_boundary
  touch [$bterm getNet]
}
utl::info ECO 109 [format "%d host stream pins moved north by %.2f um." \
  [llength $host_pins] [to_microns $shift]]

# ----------------------------------------------------------------------------
# Room for new cells
# ----------------------------------------------------------------------------
# Fill cells by row, so that they can be taken out where new cells go
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [dict exists $fill_masters [[$inst getMaster] getName]]} {
    dict lappend fill_rows [[$inst getBBox] yMin] $inst
  }
}

# Fill cells in the row at y between x1 and x2 are taken out.
set cleared 0
proc clear_span {y x1 x2} {
  if {![dict exists $::fill_rows $y]} {
    return
  }
  set kept {}
  foreach fill [dict get $::fill_rows $y] {
    set edge [$fill getBBox]
    if {[$edge xMax] > $x1 && [$edge xMin] < $x2} {
      odb::dbInst_destroy $fill
      incr ::cleared
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_rows $y $kept
}

# Fill cells near x, y make room for a cell that the repair placed there.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [tcl::mathfunc::min {*}[dict keys $levels]]
proc clear_fill {x y} {
  set window [to_dbu 30.0]
  set row [expr {$::row_base + ($y - $::row_base) / $::row_height * $::row_height}]
  for {set level [expr {$row - 2 * $::row_height}]} {$level <= $row + 2 * $::row_height} \
      {incr level $::row_height} {
    clear_span $level [expr {$x - $window}] [expr {$x + $window}]
  }
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The rows beside the port registers are nearly full: within 30 um and two
# rows of a register lie about 8 um of fill cells, in short pieces. Left to
# the legalizer, new buffers there landed up to 455 um from their places. So
# the new buffers are placed here, on free sites of the east part of the
# core, where fill cells count as free.
set east [expr {[$core xMax] - [to_dbu 400.0]}]

proc free_spans {} {
  set taken [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMax] <= $::east ||
        [dict exists $::fill_masters [[$inst getMaster] getName]]} {
      continue
    }
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set spans [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $::east} {
      continue
    }
    set y [$box yMin]
    set x [expr {max([$box xMin], $::east)}]
    set cells [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x1 x2
      if {$x2 <= $x || $x1 >= [$box xMax]} {
        continue
      }
      if {$x1 > $x} {
        dict lappend spans $y [list $x $x1 $row]
      }
      set x $x2
    }
    if {[$box xMax] > $x} {
      dict lappend spans $y [list $x [$box xMax] $row]
    }
  }
  return $spans
}

# Nearest free place for a cell of width to x, y, searched within 60 rows
# first: its row, the index of its span there, x, the row and the distance
proc nearest_place {width x y} {
  foreach reach [list [expr {60 * $::row_height}] [$::core dy]] {
    set best      ""
    set best_cost 1e18
    dict for {row_y list} $::spans {
      if {abs($row_y - $y) > $reach} {
        continue
      }
      set index -1
      foreach span $list {
        incr index
        lassign $span x1 x2 row
        set pitch  [[$row getSite] getWidth]
        set origin [lindex [$row getOrigin] 0]
        set low    [expr {$origin + int(ceil(($x1 - $origin) / double($pitch))) * $pitch}]
        set high   [expr {$origin + int(floor(($x2 - $width - $origin) / double($pitch))) * $pitch}]
        if {$high < $low} {
          continue
        }
        set at   [expr {$origin + int(round((min(max($x, $low), $high) - $origin) / double($pitch))) * $pitch}]
        set at   [expr {min(max($at, $low), $high)}]
        set cost [expr {abs($at - $x) + abs($row_y - $y)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $index $at $row $cost]
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# Free place for a cell of width within reach of x, y that leaves the
# shortest route to x2, y2
proc farthest_place {width x y reach x2 y2} {
  set best      ""
  set best_cost 1e18
  dict for {row_y list} $::spans {
    set side [expr {$reach - abs($row_y - $y)}]
    if {$side < 0} {
      continue
    }
    set index -1
    foreach span $list {
      incr index
      lassign $span left right row
      set pitch  [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set low    [expr {$origin + int(ceil((max($left, $x - $side) - $origin) / double($pitch))) * $pitch}]
      set high   [expr {$origin + int(floor((min($right - $width, $x + $side) - $origin) / double($pitch))) * $pitch}]
      if {$high < $low} {
        continue
      }
      set at   [expr {$origin + int(round((min(max($::lane_x, $low), $high) - $origin) / double($pitch))) * $pitch}]
      set at   [expr {min(max($at, $low), $high)}]
      set cost [route_length [expr {$at + $width / 2}] $row_y $x2 $y2]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row_y $index $at $row $cost]
      }
    }
  }
  return $best
}

# The cell takes the place that one of the searches above found.
proc occupy {inst place} {
  set width [[$inst getMaster] getWidth]
  lassign $place row_y index at row
  set list [dict get $::spans $row_y]
  lassign [lindex $list $index] x1 x2
  set parts {}
  if {$at > $x1} {
    lappend parts [list $x1 $at $row]
  }
  if {$at + $width < $x2} {
    lappend parts [list [expr {$at + $width}] $x2 $row]
  }
  dict set ::spans $row_y [lreplace $list $index $index {*}$parts]
  clear_span $row_y $at [expr {$at + $width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $at $row_y
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------
# A moved net runs across to a lane along the east edge, along it, and out
# to its far end. Buffers north of the base pins stand in the corridor lane,
# and those further south in the logic region beside the edge.
set lane_x [expr {[$core xMax] - [to_dbu 20.0]}]

proc route_length {x1 y1 x2 y2} {
  expr {abs($::lane_x - $x1) + abs($y2 - $y1) + abs($x2 - $::lane_x)}
}

# Route each buffer drives at most, at the slow corner. A buf_8 at 500 um
# came to 0.48 to 0.51 ns of slew on the extracted wires of a first trial,
# against 0.45 ns, the limit less 10 %, so 400 um is taken. The other sizes
# reach in proportion to the load at which the library gives them 0.45 ns.
set reach [dict create \
  sky130_fd_sc_hd__buf_2  [to_dbu 140.0] \
  sky130_fd_sc_hd__buf_4  [to_dbu 200.0] \
  sky130_fd_sc_hd__buf_8  [to_dbu 400.0] \
  sky130_fd_sc_hd__buf_12 [to_dbu 540.0] \
  sky130_fd_sc_hd__buf_16 [to_dbu 620.0]]

# Load at which each buffer gives 0.45 ns at the slow corner, in fF, from
# the library's transition tables
set buffer_load [dict create \
  sky130_fd_sc_hd__buf_2   57.7 \
  sky130_fd_sc_hd__buf_4  102.0 \
  sky130_fd_sc_hd__buf_8  179.8 \
  sky130_fd_sc_hd__buf_12 254.0 \
  sky130_fd_sc_hd__buf_16 286.4]

# Input capacitance of a library pin in fF, the larger of both corners
proc input_load {master pin} {
  set load 0.0
  foreach lib_pin [get_lib_pins -quiet */$master/$pin] {
    set load [expr {max($load, 1e15 * [sta::capacitance_ui_sta [get_property $lib_pin capacitance]])}]
  }
  if {$load == 0.0} {
    utl::error ECO 126 "The library gives no capacitance of $master/$pin."
  }
  return $load
}

# The reach counts wire alone, so the next buffer's input takes its share
# of the driver's load off it. On base R31g, E31's script let a buf_2
# drive a buf_12 over 111 um, 0.8 of its reach, and its input came to
# 0.50 ns.
proc stage_reach {driver master} {
  expr {[dict get $::reach $driver] * (1.0 - [input_load $master A] / [dict get $::buffer_load $driver])}
}

# New buffer of master at the place that a search found
set new_cells {}
set new_nets  0
proc new_buffer {master place} {
  if {$place eq ""} {
    utl::error ECO 124 "No free sites for a new $master in the east part of the core."
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco_port_buf_[llength $::new_cells]]
  occupy $inst $place
  lappend ::new_cells $inst
  return $inst
}

# Repeaters from driver towards x2, y2, the last driving net sink. The
# logic region beside the east edge south of the corridor has almost no free
# sites, so each repeater takes the free place within 85 % of its driver's
# reach towards its own master that leaves the shortest route, and the next
# is sought from where it landed. Of masters, the one whose own reach then
# gets nearest to the load is taken. Where none finds a place, the search
# widens to the whole reach, then to 1.3 and 3 times it, and the check of
# changed nets judges the slew that results.
proc build_chain {driver x2 y2 sink masters} {
  while {1} {
    lassign [centre $driver] x y
    set source [[$driver getMaster] getName]
    set reach  [dict get $::reach $source]
    set length [route_length $x $y $x2 $y2]
    if {$length <= $reach} {
      [$driver findITerm X] connect $sink
      touch $sink
      return
    }
    set found ""
    foreach share {0.85 1.0 1.3 3.0} {
      set best_cost $length
      foreach master $masters {
        set width [[[ord::get_db] findMaster $master] getWidth]
        set candidate [farthest_place $width $x $y [expr {$share * [stage_reach $source $master]}] $x2 $y2]
        if {$candidate eq "" || [lindex $candidate 4] >= $length} {
          continue
        }
        set cost [expr {[lindex $candidate 4] - 0.85 * [dict get $::reach $master]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set found $master
          set place $candidate
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found eq ""} {
      utl::error ECO 125 [format "No free place within reach of %s (%s at %.1f, %.1f um) gets nearer to its\
        load at %.1f, %.1f um." [$driver getName] [[$driver getMaster] getName] [to_microns $x] [to_microns $y] \
        [to_microns $x2] [to_microns $y2]]
    }
    set inst [new_buffer $found $place]
    set net  [odb::dbNet_create $::block eco_port_net_[incr ::new_nets]]
    [$driver findITerm X] connect $net
    [$inst findITerm A] connect $net
    touch $net
    set driver $inst
  }
}

# A cell that no longer drives anything is taken out, and so is every
# buffer before it that then drives nothing, up to the cell keep.
set removed 0
proc take_out {inst {keep ""}} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    incr ::removed
    set loads  [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [$net getFirstOutput]
    if {[llength $loads] || [llength [$net getBTerms]] || $driver eq "NULL" ||
        [[[$driver getInst] getMaster] isSequential]} {
      touch $net
      return
    }
    set inst [$driver getInst]
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
    if {$inst eq $keep} {
      return
    }
  }
}

# ----------------------------------------------------------------------------
# Output branches
# ----------------------------------------------------------------------------
# Each moved output gets a branch of its own from its port register: a
# buffer beside the register, then repeaters along the lane, the last of
# which drives the pin. Every other load of the register keeps its net as it
# stands: the hold buffers there and the next flop's scan input hold the
# shift path at the fast corner. The base's buffers that served the pin
# alone are taken out. The first of them is held back where it is a plain
# buffer, since it stays where Q can take no new one. Run E30 moved the
# port buffer north instead, and left one-drive hold buffers driving up to
# 429 um of wire to it, at up to 2.0 ns of slew.
set path_like {__(buf|clkbuf|bufbuf|bufinv|inv|clkinv|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\ds)_\d+$}

set branches {}
foreach bterm $host_pins {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set port_net [$bterm getNet]
  set net      $port_net
  set inverted 0
  set alone    1
  set last     ""
  while {1} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error ECO 121 "[$bterm getName] has no driver."
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    if {[llength $loads] + [llength [$net getBTerms]] != 1} {
      set alone 0
    }
    if {![regexp $path_like $master]} {
      utl::error ECO 122 "[$bterm getName] is driven through [$inst getName] ($master), not from a register."
    }
    if {[string match *inv* $master]} {
      set inverted [expr {!$inverted}]
    }
    set last $inst
    set net  [[$inst findITerm A] getNet]
  }
  if {$inverted} {
    utl::error ECO 123 "[$bterm getName] is the complement of its register [$inst getName]."
  }
  set register $inst

  set kept ""
  if {$alone && $last ne "" && [dict exists $reach [[$last getMaster] getName]]} {
    set kept $last
  }

  set old [$port_net getFirstOutput]
  $old disconnect
  if {[$old getInst] ne $register && [$old getInst] ne $kept} {
    take_out [$old getInst] $kept
  }
  lappend branches $bterm $register $net $kept
}

# The first buffers are placed before any repeater takes room, and the
# registers whose nearest free place lies farthest choose first. A port
# register keeps its hold buffers and the next flop's scan input, and most
# are of drive 1, so a new first buffer is sized by what Q can still take:
# the largest of buf_8, buf_4 and buf_2 whose input and wire keep the
# estimated load on Q within the register's load at 0.45 ns. It stands
# within 60 um of its register where it adds the least wire to the Q net's
# box. A Q net that gets a new buffer is routed again among the branches'
# new wires. On base R31g, with E31's script, one grew from 56 um in the
# base to 122 um and came to 0.553 ns. So the estimate counts the wire that
# Q keeps twice, and where no size fits, the base's plain buffer stays as
# the first buffer and Q keeps its routed wire.
set branch_cells [lmap size {2 4 8 12} { expr {"sky130_fd_sc_hd__buf_$size"} }]

# Load on Q at which each port register gives 0.45 ns at the slow corner,
# in fF, from the library's transition tables
set register_load [dict create \
  sky130_fd_sc_hd__sdfxtp_1  29.6 \
  sky130_fd_sc_hd__sdfxtp_2  56.3 \
  sky130_fd_sc_hd__sdfxtp_4  98.3 \
  sky130_fd_sc_hd__sedfxtp_1 29.9 \
  sky130_fd_sc_hd__sedfxtp_2 54.4 \
  sky130_fd_sc_hd__sedfxtp_4 88.0]

# The extracted Q nets that E31's script built on base R31g carried
# 0.24 fF per um of route, and 19 in 20 of them at most 0.30 fF per um of
# their box's half perimeter.
set wire_load 0.30

# Free place for a cell of width within limit of register that adds the
# least to the half perimeter of box, and of those the nearest: its row,
# the index of its span there, x, the row and the half perimeter with it
proc joining_place {width register box limit} {
  lassign [centre $register] x y
  lassign $box x1 y1 x2 y2
  set best      ""
  set best_cost {1e18 1e18}
  dict for {row_y list} $::spans {
    set middle [expr {$row_y + $::row_height / 2}]
    if {abs($middle - $y) > $limit} {
      continue
    }
    set index -1
    foreach span $list {
      incr index
      lassign $span left right row
      set pitch  [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set low    [expr {$origin + int(ceil(($left - $origin) / double($pitch))) * $pitch}]
      set high   [expr {$origin + int(floor(($right - $width - $origin) / double($pitch))) * $pitch}]
      if {$high < $low} {
        continue
      }
      set at       [expr {$origin + int(round((min(max($x - $width / 2, $low), $high) - $origin) / double($pitch))) * $pitch}]
      set at       [expr {min(max($at, $low), $high)}]
      set across   [expr {$at + $width / 2}]
      set distance [expr {abs($across - $x) + abs($middle - $y)}]
      if {$distance > $limit} {
        continue
      }
      set length [expr {max($x2, $across) - min($x1, $across) + max($y2, $middle) - min($y1, $middle)}]
      lassign $best_cost best_length best_distance
      if {$length < $best_length || ($length == $best_length && $distance < $best_distance)} {
        set best_cost [list $length $distance]
        set best      [list $row_y $index $at $row $length]
      }
    }
  }
  return $best
}

set spans [free_spans]
set order {}
foreach {bterm register q_net kept} $branches {
  set box [$register getBBox]
  lappend order [list [lindex [nearest_place [[[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] getWidth] \
    [$box xMax] [$box yMin]] 4] $bterm $register $q_net $kept]
}

set firsts {}
set sizes  [dict create]
set shares {}
set held   0
foreach item [lsort -real -decreasing -index 0 $order] {
  lassign $item cost bterm register q_net kept
  set name [[$register getMaster] getName]
  if {![dict exists $register_load $name]} {
    utl::error ECO 127 "Port register [$register getName] is a $name, whose load at 0.45 ns is not listed."
  }
  set allowed [dict get $register_load $name]

  # Box and pin load of what Q keeps
  lassign [centre $register] x1 y1
  lassign [centre $register] x2 y2
  set pins 0.0
  foreach iterm [$q_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $kept} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    set x1   [expr {min($x1, $x)}]
    set y1   [expr {min($y1, $y)}]
    set x2   [expr {max($x2, $x)}]
    set y2   [expr {max($y2, $y)}]
    set pins [expr {$pins + [input_load [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]}]
  }
  set box    [list $x1 $y1 $x2 $y2]
  set detour [expr {$x2 - $x1 + $y2 - $y1}]

  set fits 0
  foreach size {8 4 2} {
    set master sky130_fd_sc_hd__buf_$size
    set width  [[[ord::get_db] findMaster $master] getWidth]
    set place  [joining_place $width $register $box [to_dbu 60.0]]
    if {$place eq ""} {
      continue
    }
    set load [expr {$pins + [input_load $master A] + $wire_load * [to_microns [expr {[lindex $place 4] + $detour}]]}]
    if {$load <= $allowed} {
      set fits 1
      break
    }
  }
  if {!$fits && $kept ne ""} {
    lappend firsts $bterm $register $kept
    incr held
    continue
  }

  # The base's buffer makes way, and its sites become free.
  if {$kept ne ""} {
    set edge [$kept getBBox]
    if {[dict exists $spans [$edge yMin]]} {
      dict lappend spans [$edge yMin] [list [$edge xMin] [$edge xMax] [lindex [dict get $spans [$edge yMin]] 0 2]]
    }
    odb::dbInst_destroy $kept
    incr removed
  }
  if {$place eq ""} {
    set place [joining_place $width $register $box [$core dy]]
    set load  [expr {$pins + [input_load $master A] + $wire_load * [to_microns [expr {[lindex $place 4] + $detour}]]}]
  }
  dict incr sizes $master
  lappend shares [expr {$load / $allowed}]

  set first [new_buffer $master $place]
  [$first findITerm A] connect $q_net
  touch $q_net
  lappend firsts $bterm $register $first
}
set counts [list "$held kept from the base"]
lappend counts {*}[lmap size {8 4 2} {
  set cell sky130_fd_sc_hd__buf_$size
  format "%d buf_%d" [expr {[dict exists $sizes $cell] ? [dict get $sizes $cell] : 0}] $size
}]
utl::info ECO 114 [format "First buffers %s, with estimated loads on Q up to %.0f %% of their registers'\
  load at 0.45 ns, %d of them over." [join $counts ", "] [expr {100.0 * [tcl::mathfunc::max {*}$shares]}] \
  [llength [lmap share $shares { expr {$share > 1.0 ? 1 : [continue]} }]]]

# The branches with the longest way to the corridor take their repeaters
# first, since the free sites south of it run short. The way counts up to
# the corridor's south end, and the route to the pin only breaks ties: on
# base R33a, ordered by the route to the pin, the three branches farthest
# south found no free site within reach and came to 0.70 ns of slew.
set mouth_y [tcl::mathfunc::min {*}[lmap box $corridor { lindex $box 1 }]]
set order {}
foreach {bterm register first} $firsts {
  lassign [centre $bterm] pin_x pin_y
  lassign [centre $first] first_x first_y
  lappend order [list [expr {max(0, $mouth_y - $first_y)}] [route_length $first_x $first_y $pin_x $pin_y] $bterm $first]
}
# The branches take turns in eight lanes 13.8 um apart (x = 2485 to
# 2582 um), so that their climb into the corridor spreads over sixteen gcell
# columns. In one lane 20 um from the edge, incremental global routing
# overflowed the few vertical tracks beside the edge below the corridor by
# 75 tracks on run E31g and 17 on E32a. Six lanes left 6 tracks (E32b) and
# ten left 3 (E32e).
set lane_count 8
set lane_step  [to_dbu 13.8]
set lane_east  $lane_x
set index 0
foreach item [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $order]] {
  lassign $item way length bterm first
  lassign [centre $bterm] pin_x pin_y
  set lane_x [expr {$lane_east - ($index % $lane_count) * $lane_step}]
  build_chain $first $pin_x $pin_y [$bterm getNet] $branch_cells
  incr index
}
set lane_x $lane_east
utl::info ECO 110 [format "%d output branches built with %d buffers, %d cells of the old port paths taken out." \
  [expr {[llength $firsts] / 3}] [llength $new_cells] $removed]

# ----------------------------------------------------------------------------
# Input chain
# ----------------------------------------------------------------------------
# out_ready gets its first buffer at the pin, since the driver outside is
# only as strong as the constraints' driving cell. Its loads, the base's
# input buffer among them, move to the end of the chain.
set input_cell sky130_fd_sc_hd__buf_16
foreach bterm $host_pins {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set port_net [$bterm getNet]
  set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  set far_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [centre [$iterm getInst]] 0 }]] / [llength $loads]}]
  set far_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [centre [$iterm getInst]] 1 }]] / [llength $loads]}]
  set sink [odb::dbNet_create $block eco_port_net_[incr new_nets]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $sink
  }
  lassign [centre $bterm] pin_x pin_y
  set first [new_buffer $input_cell [nearest_place [[[ord::get_db] findMaster $input_cell] getWidth] $lane_x $pin_y]]
  [$first findITerm A] connect $port_net
  touch $port_net
  build_chain $first $far_x $far_y $sink [concat $branch_cells $input_cell]
}
utl::info ECO 117 "[llength $new_cells] buffers on the moved ports in all."

utl::info ECO 118 "$cleared fill cells taken out for the new buffers."

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Unchanged nets keep the base's extraction and changed ones are estimated.
set setup_margin 0.10
set inputs       [get_ports -filter "direction == input" in_*]
set resized      {}
set repaired     {}

# Paths from the in_* inputs that miss their tighter budget are left to the
# router's repair, fenced to their own combinational cells and nets.
# Registers, the clock tree and all other logic stay untouched, and the
# repair neither moves cells nor rebuilds logic. It estimates the wires
# afresh, more pessimistically than the extraction above.
set fence [dict create]
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
               -endpoint_path_count 1 -slack_max $setup_margin] {
  foreach point [get_property $end points] {
    set inst [$block findInst [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]]
    if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
      dict set fence [$inst getName] $inst
    }
  }
}

if {[dict size $fence]} {
  # The repair legalizes what it inserts, so every placed cell is locked
  # while it runs.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  set kept_cells [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? [$inst getName] : [continue]} }]
  set kept_nets  [lmap net [$block getNets] { expr {[$net isDoNotTouch] ? [$net getName] : [continue]} }]
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  set free [get_cells [dict keys $fence]]
  unset_dont_touch $free
  unset_dont_touch [get_nets -of_objects $free]

  # The router's own options that keep the logic and every placed cell
  # come from the tool include.
  repair_timing -setup -setup_margin 0.05 {*}$::env(ECO_REPAIR_ARGS)

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
  foreach name $kept_cells { set_dont_touch [get_cells $name] }
  foreach name $kept_nets  { set_dont_touch [get_nets $name] }

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend repaired $inst
    } elseif {[dict get $masters $name] ne [$inst getMaster]} {
      lappend resized $inst
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
utl::info ECO 115 "[dict size $fence] cells on in_* paths that miss offered to repair."

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Cells that the repair added or resized get room from the fill cells
# around them. Every other placed cell is locked, so that only those and the
# new buffers, which already stand on free sites, are legalized.
foreach inst [concat $repaired $resized] {
  clear_fill {*}[centre $inst]
}
utl::info ECO 111 "$cleared fill cells taken out in all."

set movable [dict create]
foreach inst [concat $new_cells $repaired $resized] {
  dict set movable [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set distances {}
foreach {bterm register first} $firsts {
  lassign [centre $first] x1 y1
  lassign [centre $register] x2 y2
  lappend distances [to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}
set distances [lsort -real $distances]
utl::info ECO 113 [format "First buffers stand %.1f um from their registers at the median, %.1f um at most,\
  %d of them over 70 um." [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end] \
  [llength [lmap distance $distances { expr {$distance > 70.0 ? 1 : [continue]} }]]]

foreach inst [concat $new_cells $repaired $resized] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Nets whose pins moved or changed lose their wires and are routed again.
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info ECO 112 "[dict size $touched_nets] nets routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# ----------------------------------------------------------------------------
# Fill, supplies and results
# ----------------------------------------------------------------------------
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners
report_ports after

write_db  $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc $::env(RESULTS_DIR)/6_final.sdc
