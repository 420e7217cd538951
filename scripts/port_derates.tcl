# ============================================================================
# port_derates.tcl : output arrivals with and without the OCV derates
# ============================================================================
# CHECK_VIEW_DIR, CHECK_CORNER (ss or ff), CHECK_LIBS and CHECK_NAME come
# from the caller.

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
set name   $::env(CHECK_NAME)
set corner $::env(CHECK_CORNER)
read_verilog $::env(CHECK_VIEW_DIR)/$name.v
link_design $name
read_spef $::env(CHECK_VIEW_DIR)/${name}_$corner.spef
read_sdc $::env(CHECK_VIEW_DIR)/${name}_func.sdc

set outputs [get_ports -filter "direction == output" {out_* in_ready}]

proc arrivals {outputs kind} {
  set found {}
  foreach port $outputs {
    set ends [find_timing_paths -to $port -path_delay $kind -group_path_count 1]
    if {![llength $ends]} {
      puts "FAIL  port_derates: no $kind path to [get_full_name $port]"
      exit 1
    }
    lappend found [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  }
  return $found
}

set late_derated  [arrivals $outputs max]
set early_derated [arrivals $outputs min]

unset_timing_derate
set late_plain  [arrivals $outputs max]
set early_plain [arrivals $outputs min]

set added   [lmap derated $late_derated plain $late_plain { expr {$derated - $plain} }]
set removed [lmap derated $early_derated plain $early_plain { expr {$plain - $derated} }]
puts [format "port_derates: %s, %d outputs, latest arrival %.2f to %.2f ns, late arrival added %.3f to %.3f ns, early arrival removed %.3f to %.3f ns" \
  $corner [llength $outputs] [tcl::mathfunc::min {*}$late_derated] [tcl::mathfunc::max {*}$late_derated] \
  [tcl::mathfunc::min {*}$added] [tcl::mathfunc::max {*}$added] \
  [tcl::mathfunc::min {*}$removed] [tcl::mathfunc::max {*}$removed]]
