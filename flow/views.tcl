# ============================================================================
# views.tcl : hand-off views of one routed revision
# ============================================================================

set name frag_reasm
set out  $::env(VIEW_DIR)
set step $::env(VIEW_STEP)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog -remove_cells $::env(VIEW_PHYSICAL_CELLS) $out/$name.v
  exit
}

set ::clock_tree_built 1

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The port budgets are looked up against the mean clock arrival on the
# extracted slow corner, so the written file holds one fixed reference pin
# and needs neither the sign-off helper nor a second look-up.
if {$step eq "mode"} {
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  write_sdc $out/${name}_$::env(VIEW_MODE).sdc
  exit
}

# ----------------------------------------------------------------------------
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded a fast model takes the slow clock-to-output. The
# constraints carry no driving cell, which the model would add to every arc,
# and are read after the parasitics, so that the port budgets refer to this
# corner's mean clock arrival.
set corner $::env(VIEW_CORNER)

source [file join [file dirname [info script]] via_resistance.tcl]
via_resistances
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $out/${name}_$corner.spef
read_spef $out/${name}_$corner.spef

read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $name \
  $out/${name}_$corner.lib
