# ============================================================================
# tapcell.tcl : rows cut at macros and hard blockages, then well taps
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Rows under hard blockages
# ----------------------------------------------------------------------------
# The routing corridor is a hard blockage. Its rows are taken out, because
# taps left under it fail the placement check and rows without taps fail
# the tap rule.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMax] <= [$box yMin] || [$span yMin] >= [$box yMax] ||
        [$span xMax] <= [$box xMin] || [$span xMin] >= [$box xMax]} {
      continue
    }
    set site  [$row getSite]
    set pitch [$site getWidth]
    set name  [$row getName]
    set y     [$span yMin]
    set pieces [list \
      [list [$span xMin] [expr {([$box xMin] - [$span xMin]) / $pitch}]] \
      [list [expr {[$span xMin] + (([$box xMax] - [$span xMin] + $pitch - 1) / $pitch) * $pitch}] \
            [expr {([$span xMax] - [$box xMax]) / $pitch}]]]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece x sites
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$index $site $x $y $orient HORIZONTAL $sites $pitch
      }
      incr index
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Row pieces under 14 um beside a macro would get no tap, so none are kept.
tapcell \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -distance       14 \
  -halo_width_x   5 \
  -halo_width_y   5 \
  -row_min_width  14
