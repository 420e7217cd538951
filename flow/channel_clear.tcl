# ============================================================================
# channel_clear.tcl : logic cells moved out of the macro channels
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# Rows stop short of the macros, so a cell that overlaps the macro block
# stands in one of its channels.
set west   [[$block getCoreArea] xMin]
set east   [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
set bottom [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] yMin }]]

proc in_rows {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Logic cells
# ----------------------------------------------------------------------------
# Legalization and wire length improvement move a few logic cells into the
# channels, where only the soft blockages stood. Each goes back to the nearest
# edge of the macro block, past the 5 um halo, and is legalized there.
set margin [expr {6 * [$block getDbUnitsPerMicron]}]
set moved  0
foreach inst [$block getInsts] {
  set master  [$inst getMaster]
  set allowed [expr {[regexp {__((clk)?(buf|inv)|dly|s?dlclkp|conb)} [$master getName]] ||
                     [odb::dbBoolProperty_find $inst read_path] ne "NULL"}]
  if {[$inst isFixed] || [$master isBlock] || $allowed} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $west || [$box xMin] >= $east || [$box yMax] <= $bottom} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Targets without rows, such as the routing corridor, are passed over.
  set choices {}
  foreach {distance new_x new_y} [list \
      [expr {$x - $west}]   [expr {$west - [$box dx] - $margin}] [$box yMin] \
      [expr {$east - $x}]   [expr {$east + $margin}]             [$box yMin] \
      [expr {$y - $bottom}] [$box xMin]                          [expr {$bottom - [$box dy] - $margin}]] {
    if {[in_rows $new_x $new_y] && [in_rows [expr {$new_x + [$box dx]}] $new_y]} {
      lappend choices [list $distance $new_x $new_y]
    }
  }
  if {![llength $choices]} {
    continue
  }
  lassign [lindex [lsort -integer -index 0 $choices] 0] distance new_x new_y
  $inst setLocation $new_x $new_y
  incr moved
}
utl::info FLW 932 "$moved logic cells moved out of the macro channels."

if {$moved} {
  detailed_placement
  check_placement -verbose
}

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------
# Legalized beside their dout1 pins, the captures are fixed so that no later
# repair moves them out of reach of the 27.6 fF limit.
set fixed 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential] &&
      [odb::dbBoolProperty_find $inst read_path] ne "NULL" &&
      [string match {u_page_store.capture*} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
utl::info FLW 934 "$fixed read capture registers fixed."
