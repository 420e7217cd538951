# ============================================================================
# post_cts.tcl : constraints read again on the tree, then timing repair
# ============================================================================

# Clock tree cells
# Timing repair moves cells off sagging supply rails and towards their
# loads, which would undo the balance of the tree, so every cell that
# drives a clock net stays where the tree stage legalized it.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" &&
        [[$iterm getNet] getSigType] eq "CLOCK" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
    }
  }
}

# The port budgets count from the mean arrival of the built tree, which the
# constraints only see once they are read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# The tree builder repairs clock nets only, so slew and load on the data
# nets that the tree changed, such as the enables of the moved clock gates,
# are repaired here before timing.
estimate_parasitics -placement
repair_design_helper

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
