# ============================================================================
# capture_place.tcl : read capture registers beside their SRAM pins
# ============================================================================

set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------
# Each SRAM read output may drive only 27.6 fF, so the register that it feeds
# stands in the channel above its pin, together with any repeater between.
set lift     [expr {5 * [$block getDbUnitsPerMicron]}]
set captured 0
foreach macro $macros {
  set ceiling [[$macro getBBox] yMax]
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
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
        if {[[$inst getMaster] isSequential]} {
          incr captured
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
