# ============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ============================================================================

set block  [ord::get_db_block]
set chains 8

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Drops a net that drives nothing, with the tie or repeaters behind it.
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set from [driver $net]
  if {[llength [$net getITerms]] > ($from ne "NULL")} {
    return
  }
  set inputs {}
  if {$from ne "NULL"} {
    set inst [$from getInst]
    if {![regexp {__((clk)?(buf|inv)|conb)_} [[$inst getMaster] getName]]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Input port that reaches a pin through buffers and inverters only, if any
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set from [driver $net]
    if {$from eq "NULL"} {
      break
    }
    set inst [$from getInst]
    if {![regexp {__(clk)?(buf|inv)_|__dly} [[$inst getMaster] getName]]} {
      break
    }
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Read capture registers are ordered where they will stand, above their
# dout1 pins, since the capture script moves them only after stitching. A
# chain then climbs each column channel once instead of crossing it at
# every capture.
proc place_for_order {inst} {
  if {![regexp {^u_page_store\.capture\\?\[(\d+)\\?\]\\?\[(\d+)\\?\]} [$inst getName] -> bank bit]} {
    return [centre $inst]
  }
  set block [ord::get_db_block]
  set lane  [expr {$bit / 32}]
  set macro [$block findInst u_page_store.u_bank_${bank}_lane_${lane}.u_macro]
  if {$macro eq "NULL"} {
    return [centre $inst]
  }
  set pin [[$macro findITerm "dout1\[[expr {$bit % 32}]\]"] getBBox]
  list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[[$macro getBBox] yMax] + 5000}]
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# A chain must not end on the first stage of the reset synchronizer, whose
# D comes from rst_n.
set flops {}
set synchronizers {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops [list $inst {*}[place_for_order $inst]]
  if {[source_port [$inst findITerm D]] eq "rst_n"} {
    lappend synchronizers $inst
  }
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "Only $total scan flops found."
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Flops are cut into eight strips of equal count from west to east. Each
# chain climbs the west half of its strip and comes back down the east half,
# so that both its ends lie at the south edge with the scan pins.
set by_x  [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $by_x $first $last]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
  set members [lmap entry [concat $up $down] { lindex $entry 0 }]

  # The tail drives scan_out alone, so it may not be a synchronizer nor
  # drive a port already.
  for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
    set inst [lindex $members $position]
    set q [[$inst findITerm Q] getNet]
    if {$inst ni $synchronizers && ($q eq "NULL" || [llength [$q getBTerms]] == 0)} {
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 922 "No flop can end scan chain $chain."
  }
  set members [concat [lreplace $members $position $position] [list $inst]]
  lappend order $members
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set scan_en [[$block findBTerm scan_en] getNet]
set tie_net [$block findNet scan_tie_lo]
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set head     [$block findBTerm "scan_in\[$chain\]"]
  set previous [$head getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $head connect $previous
  }

  set members [lindex $order $chain]
  puts $listing "chain $chain [llength $members]"
  set index 0
  foreach inst $members {
    # Spare flops are marked against repair, which also refuses new wiring.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} [list SCD $previous SCE $scan_en] {
      set iterm [$inst findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $q connect $previous
    }
    $inst setDoNotTouch $kept
    puts $listing "  [$inst getName]"
    incr index
  }

  # scan_out leaves its tie and takes the tail's output.
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set old  [$tail getNet]
  $tail disconnect
  $tail connect $previous
  remove_unloaded $old
  utl::info FLW 923 "Scan chain $chain: [llength $members] flops, tail [[lindex $members end] getName]."
}
close $listing

# ----------------------------------------------------------------------------
# Tie removal and clock gates
# ----------------------------------------------------------------------------
set left [expr {[llength [$tie_net getITerms]] - 1}]
if {$left != 0} {
  utl::error FLW 924 "$left test pins are still tied after stitching."
}
remove_unloaded $tie_net

# The clock gates take scan_en from the RTL, possibly through buffers.
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] &&
      [source_port [$inst findITerm SCE]] ne "scan_en"} {
    utl::warn FLW 925 "Clock gate [$inst getName] has its SCE off scan_en."
  }
}
