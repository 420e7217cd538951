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
# Buffer chains
# ----------------------------------------------------------------------------
# Each moved net is buffered along the east edge, with at most 450 um of wire
# a stage. Buffers north of the base pins stand in the corridor lane, and
# those further south in the logic region beside the edge.
set buffer_cell sky130_fd_sc_hd__buf_8
set stage       [to_dbu 450.0]
set lane_x      [expr {[$core xMax] - [to_dbu 20.0]}]

# Points {x y} between a driver at x, y and its load at height to, in that
# order. The driver reaches reach um of wire, across to the lane first. A
# driver that can't reach the lane gets a buffer beside it.
proc chain_points {x y to reach {stage ""}} {
  if {$stage eq ""} {
    set stage $::stage
  }
  set points {}
  set across [expr {abs($::lane_x - $x)}]
  if {$across >= $reach} {
    lappend points [list $x $y]
    set reach $stage
  }
  set start [expr {$reach - $across}]
  if {abs($to - $y) <= $start} {
    return $points
  }
  set start [expr {$y + ($to > $y ? $start : -$start)}]
  set count [expr {int(ceil(abs($to - $start) / double($stage))) - 1}]
  for {set k 0} {$k <= $count} {incr k} {
    lappend points [list $::lane_x [expr {$start + ($to - $start) * $k / ($count + 1)}]]
  }
  return $points
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Inserted from the load end, so that each new buffer drives the one
# inserted before it and the driver keeps no other load behind the chain.
set new_cells {}
proc insert_chain {loads points {cell ""}} {
  if {$cell eq ""} {
    set cell $::buffer_cell
  }
  foreach point [lreverse $points] {
    lassign $point x y
    clear_fill $x $y
    set inst [insert_buffer -load_pins $loads -buffer_cell $cell \
      -location [list [to_microns $x] [to_microns $y]] \
      -buffer_name eco_host_buf -net_name eco_host_net]
    set loads [get_pins [get_full_name $inst]/A]
    set inst  [[ord::get_db_block] findInst [get_full_name $inst]]
    lappend ::new_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}

# Placed cells by row, fill cells apart, for the room around a driver
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
set fill_rows [dict create]
set cell_rows [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    dict lappend fill_rows [$box yMin] $inst
  } else {
    dict lappend cell_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Fill cells near x, y make room for a new or grown cell there. Both the
# buffer insertion and the legalizer then find sites close by.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_base   [tcl::mathfunc::min {*}[dict keys $levels]]
set cleared 0
proc clear_fill {x y} {
  set window [to_dbu 30.0]
  set row [expr {$::row_base + ($y - $::row_base) / $::row_height * $::row_height}]
  for {set level [expr {$row - 2 * $::row_height}]} {$level <= $row + 2 * $::row_height} \
      {incr level $::row_height} {
    if {![dict exists $::fill_rows $level]} {
      continue
    }
    set kept {}
    foreach fill [dict get $::fill_rows $level] {
      set edge [$fill getBBox]
      if {[$edge xMax] > $x - $window && [$edge xMin] < $x + $window} {
        odb::dbInst_destroy $fill
        incr ::cleared
      } else {
        lappend kept $fill
      }
    }
    dict set ::fill_rows $level $kept
  }
}

# Free span around a cell in its row once the fill cells are taken out
proc free_span {inst} {
  set box [$inst getBBox]
  foreach span [dict get $::row_spans [$box yMin]] {
    lassign $span left right
    if {$left <= [$box xMin] && $right >= [$box xMax]} {
      break
    }
  }
  foreach cell [dict get $::cell_rows [$box yMin]] {
    lassign $cell x1 x2 other
    if {$other eq $inst} {
      continue
    }
    if {$x2 <= [$box xMin]} {
      set left [expr {max($left, $x2)}]
    } elseif {$x1 >= [$box xMax]} {
      set right [expr {min($right, $x1)}]
    }
  }
  list $left $right
}

# The port driver, a buffer or a hold delay cell beside the old pin, takes
# the strongest buffer, since it drives the wire towards the lane. A driver
# that is no buffer gets the chain's first buffer beside it.
set buffer_like  {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)}
set strong_like  {__(buf|clkbuf|bufbuf)_(8|12|16)$}
set driver_sizes [list \
  sky130_fd_sc_hd__buf_8 350.0 sky130_fd_sc_hd__buf_6 250.0 sky130_fd_sc_hd__buf_4 160.0]
set resized {}
foreach bterm $host_pins {
  set net [$bterm getNet]
  lassign [centre $bterm] pin_x pin_y
  # out_ready gets its first buffer at the pin, since the driver outside is
  # only as strong as the constraints' driving cell. Its path has the least
  # slack, so its chain takes larger buffers and longer stages.
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set far [tcl::mathfunc::min {*}[lmap iterm $loads { lindex [centre [$iterm getInst]] 1 }]]
    set port [get_ports [$bterm getName]]
    insert_chain [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] \
      [chain_points $pin_x $pin_y $far 0 [to_dbu 900.0]] sky130_fd_sc_hd__buf_16
    continue
  }
  set inst   [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  set reach  0
  if {[regexp $strong_like $master]} {
    set reach [to_dbu 350.0]
  } elseif {[regexp $buffer_like $master]} {
    set y [[$inst getBBox] yMin]
    lassign [free_span $inst] left right
    lassign [dict get $levels $y] site orient origin
    set pitch [$site getWidth]
    # The largest size is taken, and where its row has no room beside the
    # driver, the legalizer moves it to the nearest site.
    foreach {name microns} $driver_sizes {
      set width [[[ord::get_db] findMaster $name] getWidth]
      set old_x [[$inst getBBox] xMin]
      set x [expr {min(max($old_x, $left), $right - $width)}]
      set x [expr {$origin + ($x - $origin) / $pitch * $pitch}]
      replace_cell [$inst getName] $name
      $inst setLocation $x $y
      if {[get_property [get_ports [$bterm getName]] slack_min] < $::env(HOLD_SLACK_MARGIN)} {
        replace_cell [$inst getName] $master
        $inst setLocation $old_x $y
        continue
      }
      dict set cell_rows $y [lmap cell [dict get $cell_rows $y] {
        expr {[lindex $cell 2] eq $inst ? [list $x [expr {$x + $width}] $inst] : $cell}
      }]
      lappend resized $inst
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      set reach [to_dbu $microns]
      break
    }
  }
  insert_chain [get_ports [$bterm getName]] [chain_points {*}[centre $inst] $pin_y $reach]
}
utl::info ECO 110 "[llength $new_cells] buffers inserted, [llength $resized] port drivers resized."

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Unchanged nets keep the base's extraction and changed ones are estimated,
# which read about 0.1 ns below the later extraction on the outputs.
set setup_margin 0.10
set hold_margin  $::env(HOLD_SLACK_MARGIN)
set inputs       [get_ports -filter "direction == input" in_*]

# The chains meet the new output budget by construction where the base
# paths allow it. Where a moved output still misses it, the hold delay cells
# that the base put on its path are swapped for buffers no wider than they
# are, one at a time, while the port keeps the flow's hold margin. They stay
# where they stand.
set delay_like  {__(dlygate|clkdlybuf|dlymetal)}
set repair_cell sky130_fd_sc_hd__buf_4

# Buffers and delay cells between a port and the cell that drives its path
proc port_path {bterm} {
  set cells {}
  set net [$bterm getNet]
  while {[llength $cells] < 16} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      break
    }
    set inst [$driver getInst]
    if {![regexp $::buffer_like [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  return $cells
}

set repair_master [[ord::get_db] findMaster $repair_cell]
set swapped 0
foreach bterm $host_pins {
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] ne "OUTPUT" || [get_property $port slack_max] >= $setup_margin} {
    continue
  }
  foreach inst [port_path $bterm] {
    set master [$inst getMaster]
    if {![regexp $delay_like [$master getName]] || [$repair_master getWidth] > [$master getWidth]} {
      continue
    }
    replace_cell [$inst getName] $repair_cell
    if {[get_property $port slack_min] < $hold_margin} {
      replace_cell [$inst getName] [$master getName]
      continue
    }
    lappend resized $inst
    incr swapped
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    if {[get_property $port slack_max] >= $setup_margin} {
      break
    }
  }
}
utl::info ECO 114 "$swapped hold delay cells on moved outputs swapped for $repair_cell."

# A weak buffer that the base put on a moved output's path, such as a hold
# buffer of size 1, now drives the wire to the corridor. The estimate here
# missed one such net by 0.5 ns against the extraction (out_data[48]), so
# every such buffer takes the size of 4, or 2 where 4 breaks hold, and the
# legalizer moves it to the nearest site where its row has no room.
set upsizes [list sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2]
set upsized 0
foreach bterm $host_pins {
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach inst [port_path $bterm] {
    set master [$inst getMaster]
    if {![regexp {__buf_(1|2)$} [$master getName]]} {
      continue
    }
    set y [[$inst getBBox] yMin]
    lassign [free_span $inst] left right
    lassign [dict get $levels $y] site orient origin
    set pitch [$site getWidth]
    foreach name $upsizes {
      set width [[[ord::get_db] findMaster $name] getWidth]
      if {$width <= [$master getWidth]} {
        continue
      }
      # Where the row has no room, the legalizer finds the nearest site.
      set old_x [[$inst getBBox] xMin]
      set x [expr {min(max($old_x, $left), $right - $width)}]
      set x [expr {$origin + ($x - $origin) / $pitch * $pitch}]
      replace_cell [$inst getName] $name
      $inst setLocation $x $y
      if {[get_property $port slack_min] < $hold_margin} {
        replace_cell [$inst getName] [$master getName]
        $inst setLocation $old_x $y
        continue
      }
      dict set cell_rows $y [lmap cell [dict get $cell_rows $y] {
        expr {[lindex $cell 2] eq $inst ? [list $x [expr {$x + $width}] $inst] : $cell}
      }]
      lappend resized $inst
      incr upsized
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      break
    }
  }
}
utl::info ECO 116 "$upsized weak buffers on moved outputs upsized."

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
      lappend new_cells $inst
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
# Fill cells around each new and resized cell make room for it. Every other
# placed cell is locked, so that only new and resized cells move.
foreach inst [concat $new_cells $resized] {
  clear_fill {*}[centre $inst]
}
utl::info ECO 111 "$cleared fill cells taken out beside the new and resized cells."

set movable [dict create]
foreach inst [concat $new_cells $resized] {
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

foreach inst [concat $new_cells $resized] {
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
global_route -end_incremental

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
