# ============================================================================
# antenna.tcl : antenna repair on the global routes
# ============================================================================

# The SRAM inputs carry an assumed gate area, so a 30 % margin is kept.
# Diodes only, because load gates and repeaters on the long gated clock
# nets drove their edges to 1.8 ns at the slow corner.
repair_antennas -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
