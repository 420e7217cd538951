# ============================================================================
# capture_place.tcl : read capture registers and read mux in the channels
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------
# Every cell moved here is marked read_path, so that the channel clean-up
# after legalization leaves it in the channel.
# Each SRAM read output may drive only 27.6 fF, so the register that it feeds
# stands in the channel above its pin, together with any repeater between.
set lift     [expr {5 * $dbu}]
set captured 0
set captures [dict create]
foreach macro $macros {
  regexp {u_bank_(\d+)_lane_(\d+)} [$macro getName] -> bank lane
  set ceiling [[$macro getBBox] yMax]
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^dout1\[(\d+)\]$} $pin_name -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin   [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [$inst isFixed]} {
          continue
        }
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$pin_x - $width / 2}] [expr {$ceiling + $lift}]
        odb::dbBoolProperty_create $inst read_path 1
        if {[[$inst getMaster] isSequential]} {
          incr captured
          dict lappend captures "$lane $bit" $inst
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        }
      }
    }
  }
}
utl::info FLW 931 "$captured read capture registers moved beside their SRAM pins."

# ----------------------------------------------------------------------------
# Read mux
# ----------------------------------------------------------------------------
# The three banks of a lane meet in an AND-OR mux. Placed in the row channel
# beside the captures, it sends 32 nets of each lane down the column
# channels in place of 96, which the channels could not carry. The mux
# cells are the logic loads of the captures, and the cells that these alone
# feed, up to the cell where the three banks meet.
# Placement puts repeaters on these nets already, so the cone is followed
# through buffers and inverters.
proc repeater {inst} {
  regexp {__(clk)?(buf|inv|bufbuf|bufinv)_} [[$inst getMaster] getName]
}

proc loads_through {inst} {
  set loads {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[repeater $next]} {
          lappend queue $next
        } else {
          lappend loads $next
        }
      }
    }
  }
  return $loads
}

# Repeaters that placement put on a moved cell's output follow the cell, so
# that the repair after placement buffers the net from where it now starts.
proc pull_repeaters {inst} {
  set box   [$inst getBBox]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set next [$load getInst]
        if {[$load isInputSignal] && [repeater $next] && ![$next isFixed]} {
          $next setLocation [$box xMin] [$box yMin]
          lappend queue $next
        }
      }
    }
  }
}

proc sources {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {![repeater $cell]} {
        lappend found $cell
        break
      }
      set input "NULL"
      foreach pin [$cell getITerms] {
        if {[$pin isInputSignal]} {
          set input $pin
        }
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Mux positions
# ----------------------------------------------------------------------------
# The mux of a lane stands at the mouth of a column channel, lanes 0 and 2
# west of column 1 and lanes 1 and 3 west of column 2, so that the two inner
# channels carry the muxed read data in equal shares.
proc lane_mouth {lane} {
  set block [ord::get_db_block]
  set east  [expr {$lane % 2 ? 2 : 1}]
  set west  [expr {$east - 1}]
  set right [[$block findInst u_page_store.u_bank_${east}_lane_${lane}.u_macro] getBBox]
  set left  [[$block findInst u_page_store.u_bank_${west}_lane_${lane}.u_macro] getBBox]
  set above [expr {5 * [$block getDbUnitsPerMicron] + 4 * 2720}]
  list [expr {([$left xMax] + [$right xMin]) / 2}] [expr {[$right yMax] + $above}]
}

# ----------------------------------------------------------------------------
# Bank selects
# ----------------------------------------------------------------------------
# Each lane has its own copy of the bank selects, which drives its 32 mux
# bits.
set selects {}
foreach inst [$block getInsts] {
  if {![regexp {u_page_store\.read_select_q2\\?\[(\d+)} [$inst getName] -> index]} {
    continue
  }
  $inst setLocation {*}[lane_mouth [expr {$index / 3}]]
  odb::dbBoolProperty_create $inst read_path 1
  lappend selects $inst
}

# ----------------------------------------------------------------------------
# Mux cells
# ----------------------------------------------------------------------------
set placed    0
set mux_cells {}
dict for {key registers} $captures {
  if {[llength $registers] != 3} {
    continue
  }
  lassign [lane_mouth [lindex $key 0]] x y

  # The logic loads of the captures, then cells fed only by the mux, the
  # captures and the selects
  set cone {}
  foreach register $registers {
    foreach load [loads_through $register] {
      if {![[$load getMaster] isSequential] && $load ni $cone} {
        lappend cone $load
      }
    }
  }
  set known [concat $cone $registers]
  for {set index 0} {$index < [llength $cone]} {incr index} {
    foreach load [loads_through [lindex $cone $index]] {
      if {[[$load getMaster] isSequential] || $load in $known} {
        continue
      }
      set inside 1
      foreach source [sources $load] {
        if {$source ni $known && $source ni $selects} {
          set inside 0
        }
      }
      if {$inside} {
        lappend cone $load
        lappend known $load
      }
    }
  }

  foreach inst $cone {
    $inst setLocation $x $y
    odb::dbBoolProperty_create $inst read_path 1
    lappend mux_cells $inst
    incr placed
  }
}

# ----------------------------------------------------------------------------
# Select decoders
# ----------------------------------------------------------------------------
# Synthesis folds the reader's tag valid into the selects, so a decoder has
# one input from the logic region. It joins its select when it feeds only
# mux cells.
set decode {}
foreach select $selects {
  set anchor [$select getBBox]
  foreach load [loads_through $select] {
    if {[[$load getMaster] isSequential] || $load in $decode || $load in $mux_cells} {
      continue
    }
    set inside 1
    foreach target [loads_through $load] {
      if {$target ni $mux_cells} {
        set inside 0
      }
    }
    if {$inside} {
      $load setLocation [$anchor xMin] [$anchor yMin]
      odb::dbBoolProperty_create $load read_path 1
      lappend decode $load
    }
  }
}

foreach inst [concat [dict values $captures] $selects $decode $mux_cells] {
  foreach cell $inst {
    pull_repeaters $cell
  }
}

utl::info FLW 933 "$placed read mux cells, [llength $selects] bank selects and [llength $decode] select decoders moved into the row channels."
