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
