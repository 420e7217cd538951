# ============================================================================
# stage_timing.tcl : setup and hold of a layout stage at one corner
# ============================================================================

foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Wires are estimated from the placement, since a DEF carries no global
# routes. Before the tree the clocks are ideal.
estimate_parasitics -placement

puts [format "%-20s %s" def   $::env(TIMING_DEF)]
puts [format "%-20s %s" sdc   $::env(TIMING_SDC)]
puts [format "%-20s %.3f" setup_wns_ns [sta::worst_slack -max]]
puts [format "%-20s %.3f" setup_tns_ns [sta::total_negative_slack -max]]
puts [format "%-20s %.3f" hold_wns_ns  [sta::worst_slack -min]]
puts [format "%-20s %.3f" hold_tns_ns  [sta::total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
