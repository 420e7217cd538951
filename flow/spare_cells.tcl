# ============================================================================
# spare_cells.tcl : spare cell islands placed and fixed before placement
# ============================================================================

set ::spare_block  [ord::get_db_block]
set ::spare_db     [ord::get_db]
set ::spare_dbu    [$::spare_block getDbUnitsPerMicron]
set ::spare_prefix sky130_fd_sc_hd__

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The logic region runs from the core's south-west corner up to the halo of
# the macro block. Columns whose middle lies east of the next stepping's
# port buffers (x = 2460 um) get no island.
set region_x0     10.12
set region_y0     10.88
set region_x1     2601.76
set region_y1     1304.66
set columns       18
set rows          9
set east_limit    2460.0

# Grid cells that get a second island, beside the M2 loop and the bypass
# compare of admit and the context table (columns 3 to 6, rows 2 to 5)
set second_columns {3 4 5 6}
set second_rows    {2 3 4 5}

# ----------------------------------------------------------------------------
# Island content
# ----------------------------------------------------------------------------
# Two rows of cells, packed from the west. The tie cell keeps one free site
# on each side, since a conb_1 that abuts some cells breaks npc.2.
set island_rows {
  {flop0 sedfxtp_1} {nand0 nand2_1} {nor0 nor2_1} {inv0 inv_1} {mux mux2_1} {a21oi a21oi_1} {o21ai o21ai_1}
  {flop1 sedfxtp_1} {nand1 nand2_1} {nor1 nor2_1} {tie conb_1} {inv1 inv_1} {xor xor2_1} {buf buf_4} {diode0 diode_2} {diode1 diode_2}
}
set split_after 7

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Rows of the region by their lower edge, each with the spans already taken
# by fixed cells and hard blockages.
proc span_overlaps {spans x0 x1} {
  foreach span $spans {
    lassign $span a b
    if {$x0 < $b && $x1 > $a} {
      return $b
    }
  }
  return ""
}

set ::spare_rows [dict create]
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $region_y1 * $::spare_dbu && [$box xMin] < $east_limit * $::spare_dbu} {
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
}
set row_ys    [lsort -integer [dict keys $::spare_rows]]
set ::spare_row_first [lindex $row_ys 0]
set ::spare_row_last  [lindex $row_ys end]

proc take {y0 y1 x0 x1} {
  set y [expr {$::spare_row_first + max(0, ($y0 - $::spare_row_first) / 2720) * 2720}]
  for {} {$y < $y1 && $y <= $::spare_row_last} {incr y 2720} {
    if {$y + 2720 > $y0} {
      dict lappend ::spare_taken $y [list $x0 $x1]
    }
  }
}

set ::spare_taken [dict create]
foreach inst [$::spare_block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach blockage [$::spare_block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}

# Packs cells into the row at y from x on, stepping over taken spans and
# the ends of row pieces. Returns the place of each cell, or "" where the
# row has no room before limit.
proc pack_row {y x cells limit} {
  set site   460
  set places {}
  set spans  [expr {[dict exists $::spare_taken $y] ? [dict get $::spare_taken $y] : {}}]
  foreach cell $cells {
    lassign $cell role type
    set width [[$::spare_db findMaster $::spare_prefix$type] getWidth]
    set pad   [expr {$type eq "conb_1" ? $site : 0}]
    while 1 {
      if {$x + $width + 2 * $pad > $limit} {
        return ""
      }
      set blocked [span_overlaps $spans $x [expr {$x + $width + 2 * $pad}]]
      set inside 0
      foreach piece [dict get $::spare_rows $y] {
        lassign $piece a b
        if {$x >= $a && $x + $width + 2 * $pad <= $b} {
          set inside 1
        }
      }
      if {$blocked eq "" && $inside} {
        break
      }
      set x [expr {$blocked eq "" ? $x + $site : (($blocked + $site - 1) / $site) * $site}]
    }
    lappend places [list $role $type [expr {$x + $pad}] $y]
    set x [expr {$x + $width + 2 * $pad}]
  }
  return $places
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
set clock_net [[$::spare_block findBTerm clk] getNet]
set scan_tie  [$::spare_block findNet scan_tie_lo]
if {$clock_net eq "NULL" || $scan_tie eq "NULL"} {
  utl::error FLW 960 "The clock net or the scan tie net is missing."
}

set pitch_x [expr {($region_x1 - $region_x0) / $columns}]
set pitch_y [expr {($region_y1 - $region_y0) / $rows}]
set islands 0
set cells   0

for {set column 0} {$column < $columns} {incr column} {
  set centre_x [expr {$region_x0 + ($column + 0.5) * $pitch_x}]
  if {$centre_x > $east_limit} {
    continue
  }
  for {set row 0} {$row < $rows} {incr row} {
    set centre_y [expr {$region_y0 + ($row + 0.5) * $pitch_y}]
    set targets [list a $centre_y]
    if {$column in $second_columns && $row in $second_rows} {
      set targets [list a [expr {$centre_y + $pitch_y / 4}] b [expr {$centre_y - $pitch_y / 4}]]
    }

    foreach {suffix target_y} $targets {
      set island [format "spare_c%02d_r%d%s" $column $row $suffix]

      # Nearest pair of rows with room, searched outwards from the target
      set order [lsort -real -index 1 [lmap y $row_ys {
        list $y [expr {abs($y + 2720 - $target_y * $::spare_dbu)}]
      }]]
      set placed ""
      foreach entry $order {
        set lower [lindex $entry 0]
        set upper [expr {$lower + 2720}]
        if {![dict exists $::spare_rows $upper]} {
          continue
        }
        set start [expr {(int(($centre_x - 15.0) * $::spare_dbu) / 460) * 460}]
        set limit [expr {$start + 60 * $::spare_dbu}]
        set first [pack_row $upper $start [lrange $island_rows 0 [expr {$split_after - 1}]] $limit]
        set second [pack_row $lower $start [lrange $island_rows $split_after end] $limit]
        if {$first ne "" && $second ne ""} {
          set placed [concat $first $second]
          break
        }
      }
      if {$placed eq ""} {
        utl::error FLW 961 "No room for island $island."
      }

      # Cells, tied inputs and the flops on the clock
      set tie_net [odb::dbNet_create $::spare_block ${island}_lo]
      foreach entry $placed {
        lassign $entry role type x y
        set inst [odb::dbInst_create $::spare_block [$::spare_db findMaster $::spare_prefix$type] ${island}_$role]
        $inst setOrient [[lindex [dict get $::spare_rows $y] 0 2] getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        dict lappend ::spare_taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} {
            continue
          }
          switch $pin {
            CLK     { $iterm connect $clock_net }
            SCD -
            SCE     { $iterm connect $scan_tie }
            default { $iterm connect $tie_net }
          }
        }
        if {$type eq "conb_1"} {
          [$inst findITerm LO] connect $tie_net
        }
        incr cells
      }
      incr islands
    }
  }
}
global_connect

# Repair steps size, rebuild and remove cells placed by hand unless they
# are marked, and a spare drives nothing. Scan stitching and the tree
# script lift the mark while they wire a spare flop.
foreach inst [$::spare_block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 962 "$islands spare islands of $cells cells placed and fixed."
