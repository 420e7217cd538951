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
# The row pitch is 70 steps of 6.9 um, so every top edge keeps the same
# offset of 1.2 um above that grid, where the read pins on the top edge
# stay reachable by the router.
set channel     [to_dbu 66.46]
set grid        [to_dbu 6.9]
set top_offset  [to_dbu 1.2]
set row_pitch   [expr {$macro_height + $channel}]
set east_strip  [to_dbu 300.0]
set min_row     [to_dbu 14.0]

set east_x [expr {[$core xMax] - $east_strip - $macro_width}]
set site   [[lindex [$block getRows] 0] getSite]
set east_x [expr {$east_x - ($east_x - [$core xMin]) % [$site getWidth]}]

# Rows beside a macro narrower than a tap pitch get no tap, so such a macro
# goes flush with the core edge instead.
if {[$core xMax] - ($east_x + $macro_width) < $min_row} {
  set east_x [expr {[$core xMax] - $macro_width}]
}
set west_x [expr {$east_x - $channel - $macro_width}]
if {$west_x - [$core xMin] < $min_row} {
  utl::error FLW 903 "The core is too narrow for the macro block and the west strip."
}

set top_edge [expr {[$core yMax] - $channel - $top_offset}]
set top_edge [expr {$top_edge - $top_edge % $grid + $top_offset}]
set bottom_y [expr {$top_edge - 5 * $row_pitch - $macro_height}]
if {$bottom_y - [$core yMin] < $min_row} {
  utl::error FLW 904 "The core is too short for six macro rows and the south band."
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Bank b fills rows 2b and 2b+1 counted from the north, lanes 0 and 2 in the
# west column.
dict for {bank lanes} $macros {
  dict for {lane inst} $lanes {
    set row    [expr {2 * $bank + $lane / 2}]
    set x      [expr {$lane % 2 ? $east_x : $west_x}]
    set y      [expr {$top_edge - $row * $row_pitch - $macro_height}]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 905 [format "%-40s row %d  x %9.3f  y %9.3f" \
      [$inst getName] $row [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# Soft blockages keep global placement out of the channels. Buffers, clock
# cells and the read capture registers may still be legalized there, which
# the SRAM read outputs need for their 27.6 fF limit.
set block_east [expr {$east_x + $macro_width}]

for {set row 0} {$row < 6} {incr row} {
  set above [expr {$top_edge - $row * $row_pitch}]
  set top   [expr {$row == 0 ? [$core yMax] : $above + $channel}]
  set blockage [odb::dbBlockage_create $block $west_x $above $block_east $top]
  $blockage setSoft
}

set blockage [odb::dbBlockage_create $block [expr {$west_x + $macro_width}] $bottom_y \
  $east_x [$core yMax]]
$blockage setSoft

# ----------------------------------------------------------------------------
# Routing corridor
# ----------------------------------------------------------------------------
# The north half of the east strip stays free of logic for the host stream
# of the next stepping.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
odb::dbBlockage_create $block $block_east $middle [$core xMax] [$core yMax]
