# ============================================================================
# macro_place.tcl : page store macro block, channels and routing corridor
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc to_dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Macros by bank and lane
# ----------------------------------------------------------------------------
set macros [dict create]
set count  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr count
  set name [$inst getName]
  if {![regexp {u_bank_(\d+)_lane_(\d+)} $name -> bank lane]} {
    utl::error FLW 901 "Macro $name is not named as a page store bank and lane."
  }
  dict set macros $bank $lane $inst
}

if {$count != 12 || [dict size $macros] != 3} {
  utl::error FLW 902 "Expected 12 page store macros in three banks, found $count."
}

set master       [[dict get $macros 0 0] getMaster]
set macro_width  [$master getWidth]
set macro_height [$master getHeight]

# ----------------------------------------------------------------------------
# Block geometry
# ----------------------------------------------------------------------------
# Three columns of four rows against the north edge. A channel lies west of
# every column and above every row. The row pitch is 70 steps of 6.9 um, so
# every top edge keeps the same offset of 1.2 um above that grid, where the
# read pins on the top edge stay reachable by the router.
set channel     [to_dbu 66.46]
set column_gap  [to_dbu 110.0]
set grid        [to_dbu 6.9]
set top_offset  [to_dbu 1.2]
set row_pitch   [expr {$macro_height + $channel}]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]

set top_edge [expr {[$core yMax] - $channel - $top_offset}]
set top_edge [expr {$top_edge - $top_edge % $grid + $top_offset}]
set bottom_y [expr {$top_edge - 3 * $row_pitch - $macro_height}]

# The column channels are wider than the row channels, because every lane
# above row 0 sends its write data, its muxed read data and the shared
# addresses down them. At 66.46 um they overflowed by up to 50 % on met2
# beside row 0 (run P11), so they take 110 um from the east strip. Each
# column starts on a site.
set columns {}
set x [$core xMin]
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$x + $column_gap}]
  set x [expr {$x + (-($x - [$core xMin])) % $site_width}]
  lappend columns $x
  set x [expr {$x + $macro_width}]
}

# Hooks are sourced inside a procedure, so the list is kept global.
set ::macro_columns $columns
proc column_x {column} {
  lindex $::macro_columns $column
}

set block_west [$core xMin]
set block_east [expr {[column_x 2] + $macro_width}]
if {[$core xMax] - $block_east < [to_dbu 200.0]} {
  utl::error FLW 903 "The core leaves less than 200 um east of the macro block."
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Bank b fills column b and lane l row l counted from the south, so the
# write data of one lane is a single bus along its row.
dict for {bank lanes} $macros {
  dict for {lane inst} $lanes {
    set x [column_x $bank]
    set y [expr {$bottom_y + $lane * $row_pitch}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 905 [format "%-40s column %d row %d  x %9.3f  y %9.3f" \
      [$inst getName] $bank $lane [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# Soft blockages keep global placement out of the channels. Buffers, clock
# cells and the read capture registers may still be legalized there, which
# the SRAM read outputs need for their 27.6 fF limit.
for {set column 0} {$column < 3} {incr column} {
  set east [column_x $column]
  set blockage [odb::dbBlockage_create $block [expr {$east - $column_gap}] $bottom_y \
    $east [$core yMax]]
  $blockage setSoft
}

for {set row 0} {$row < 4} {incr row} {
  set above [expr {$bottom_y + $row * $row_pitch + $macro_height}]
  set top   [expr {$row == 3 ? [$core yMax] : $above + $channel}]
  set blockage [odb::dbBlockage_create $block $block_west $above $block_east $top]
  $blockage setSoft
}

# ----------------------------------------------------------------------------
# Routing corridor
# ----------------------------------------------------------------------------
# The east strip north of the core's middle, and the east edge from the top
# of the host stream pins up to the middle, stay free of cells for the host
# stream of the next stepping.
set middle      [expr {([$core yMin] + [$core yMax]) / 2}]
set die         [$block getDieArea]
set pins_top    [expr {[$die yMin] + round(0.38 * [$die dy])}]
set edge_strip  [to_dbu 60.0]

odb::dbBlockage_create $block $block_east $middle \
  [$core xMax] [$core yMax]
odb::dbBlockage_create $block [expr {[$core xMax] - $edge_strip}] $pins_top \
  [$core xMax] $middle

utl::info FLW 906 [format "Macro block %.2f to %.2f um wide, %.2f um up; logic region below %.2f um." \
  [expr {$block_west / double($dbu)}] [expr {$block_east / double($dbu)}] \
  [expr {$bottom_y / double($dbu)}] [expr {$bottom_y / double($dbu)}]]
