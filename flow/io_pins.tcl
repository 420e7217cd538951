# ============================================================================
# io_pins.tcl : pin regions by edge and the clock pin
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc edge_span {edge from to} {
  format "%s:%.2f-%.2f" $edge $from $to
}

# ----------------------------------------------------------------------------
# West: fragment stream and descriptor
# ----------------------------------------------------------------------------
# Beside ingress, in the logic region under the macro block
set_io_pin_constraint -pin_names {in_*} \
  -region [edge_span left [expr {0.05 * $height}] [expr {0.38 * $height}]]

# ----------------------------------------------------------------------------
# East: host stream
# ----------------------------------------------------------------------------
# Beside egress, in the south half. The edge above them up to the middle
# is kept for the next stepping.
set_io_pin_constraint -pin_names {out_*} \
  -region [edge_span right [expr {0.05 * $height}] [expr {0.38 * $height}]]

# ----------------------------------------------------------------------------
# South: clock, reset and scan
# ----------------------------------------------------------------------------
set centre [expr {$width / 2.0}]

place_pin -pin_name clk -layer met2 \
  -location [list $centre 0.0] -force_to_die_boundary

set_io_pin_constraint -pin_names {rst_n scan_en scan_in* scan_out*} \
  -region [edge_span bottom [expr {$centre - 150.0}] [expr {$centre + 150.0}]]
