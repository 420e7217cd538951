# ============================================================================
# post_cts.tcl : constraints read again on the tree, then timing repair
# ============================================================================

# The port budgets count from the mean arrival of the built tree, which the
# constraints only see once they are read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)

# The tree builder repairs clock nets only, so slew and load on the data
# nets that the tree changed, such as the enables of copied clock gates,
# are repaired here before timing.
estimate_parasitics -placement
repair_design_helper

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
