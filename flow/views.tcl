# ============================================================================
# views.tcl : hand-off views of the routed block
# ============================================================================

set name frag_reasm
set out  $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ----------------------------------------------------------------------------
# Abstract and netlist
# ----------------------------------------------------------------------------
if {$::env(VIEW_CORNER) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  write_verilog -remove_cells $::env(VIEW_PHYSICAL_CELLS) $out/$name.v
  exit
}

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own, because with several
# corners loaded a fast model takes the slow clock-to-output. The
# constraints carry no driving cell, which the model would add to every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $out/${name}_$::env(VIEW_CORNER).spef
read_spef $out/${name}_$::env(VIEW_CORNER).spef

write_timing_model -library_name ${name}_$::env(VIEW_CORNER) -cell_name $name \
  $out/${name}_$::env(VIEW_CORNER).lib
