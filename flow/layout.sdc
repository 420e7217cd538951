# ============================================================================
# layout.sdc : functional constraints as the layout flow reads them
# ============================================================================

source $::env(BLOCK_SDC)

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# scan_en is left free in layout, so that its net gets a buffer tree and the
# shift paths into SCD get hold repair. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# The scan ports change only in shift mode, whose 40 ns period gives their
# paths four cycles of the functional clock. Without this the scan_en tree
# would be timed against the 10 ns period.
set_multicycle_path -setup 4 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -hold  3 -from [get_ports {scan_en scan_in*}]
set_multicycle_path -setup 4 -to   [get_ports scan_out*]
set_multicycle_path -hold  3 -to   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Next stepping
# ----------------------------------------------------------------------------
# The next stepping is an ECO that may only add buffers, so the base layout
# is built to its tighter budgets: 5.0 ns on the west inputs and 5.5 ns on
# the east outputs. out_ready keeps its 4.0 ns there but moves about 2 mm
# north, so the base keeps 2.5 ns of its slack in hand. Sign-off times the
# base with its own constraints.
# The ECO itself reads its own budgets from its constraints.
if {![info exists ::env(FLOW_VARIANT)] || $::env(FLOW_VARIANT) ne "eco"} {
  set next_inputs  [get_ports -filter "direction == input"  in_*]
  set next_outputs [get_ports -filter "direction == output" {out_*}]
  set_input_delay  {*}$outside -max 5.0 $next_inputs
  set_output_delay {*}$outside -max 5.5 $next_outputs
  set_input_delay  {*}$outside -max 6.5 [get_ports out_ready]
}
