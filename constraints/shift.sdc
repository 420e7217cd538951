# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM comes with a typical view only, so it carries twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports -filter "direction == input"  {in_* out_*}]
set stream_outputs [get_ports -filter "direction == output" {in_* out_*}]
set south_inputs   [get_ports {rst_n scan_en scan_in*}]
set south_outputs  [get_ports {scan_out*}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM Liberty limits its address and mask pins to 0.04 ns, which no
# cell meets. Every pin is held to 0.5 ns instead, the limit that the same
# Liberty sets for the other SRAM inputs.
set_max_transition 0.50 [current_design]

# Budgets count from the mean clock arrival over every register clock pin,
# SRAMs and clock gates left out, not from the port registers alone. The
# reference is the clock pin of the register nearest that mean.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West and east streams
set_input_delay  {*}$outside -max 4.0 $stream_inputs
set_input_delay  {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 4.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Reset and scan
set_input_delay  {*}$outside -max 5.0 $south_inputs
set_input_delay  {*}$outside -min 0.0 $south_inputs
set_output_delay {*}$outside -max 5.0 $south_outputs
set_output_delay {*}$outside -min 0.0 $south_outputs
