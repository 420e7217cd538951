# ============================================================================
# ports.sdc : port budgets of the next stepping, read after a mode's SDC
# ============================================================================

# Only the delays that the next stepping changes are set again here. The
# clock, derates, case analysis, loads and the -min delays stay as the mode's
# own file sets them.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# West stream
# ----------------------------------------------------------------------------
# 5.0 ns outside, against 4.0 ns in the base. in_ready keeps 4.0 ns.
set_input_delay  {*}$outside -max 5.0 [get_ports -filter "direction == input" in_*]

# ----------------------------------------------------------------------------
# East stream
# ----------------------------------------------------------------------------
# 5.5 ns outside, against 4.0 ns in the base. out_ready keeps 4.0 ns.
set_output_delay {*}$outside -max 5.5 [get_ports -filter "direction == output" out_*]
