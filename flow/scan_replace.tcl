# ============================================================================
# scan_replace.tcl : plain flops swapped for their scan twins
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set lib   sky130_fd_sc_hd__

# ----------------------------------------------------------------------------
# Test inputs tied low
# ----------------------------------------------------------------------------
# SCD and SCE hold a tie until the chains are stitched after the first
# global placement, which then removes it.
set tie     [odb::dbInst_create $block [$db findMaster ${lib}conb_1] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm LO] connect $tie_net

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The scan twin has two more pins, so each flop is built anew with its
# connections and its name.
set swapped [dict create]
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![regexp "^${lib}(e?df\[a-z\]+)_(\\d+)\$" $plain -> kind drive]} {
    continue
  }

  set twin NULL
  foreach size [concat $drive {1 2 4}] {
    set twin [$db findMaster ${lib}s${kind}_$size]
    if {$twin ne "NULL"} {
      break
    }
  }
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin for [$inst getName] ($plain)."
  }

  set name  [$inst getName]
  set nets  [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCD] connect $tie_net
  [$scan findITerm SCE] connect $tie_net
  dict incr swapped "$plain -> [$twin getName]"
}

dict for {pair number} $swapped {
  utl::info FLW 912 [format "%-50s %6d" $pair $number]
}
utl::info FLW 913 "[llength [$tie_net getITerms]] test pins tied until stitching."
