# ============================================================================
# via_resistance.tcl : resistance of each via layer before extraction
# ============================================================================

# The technology LEF gives its cut layers no resistance, so the extraction
# would count every via as a short. Each one gets the resistance of one
# contact of its kind from the kit's own extraction rules (Magic's technology
# file, in milliohms). Without them, this extraction of a first layout of
# run R30 found no pin over 0.5 ns at the slow corner, where sign-off found
# the inputs of three clock leaf buffers at 0.515 ns.
proc via_resistances {} {
  set file [file join $::env(PDK_ROOT) sky130A libs.tech magic sky130A.tech]
  set handle [open $file]
  set text [read $handle]
  close $handle
  set tech [[ord::get_db] getTech]
  foreach {layer contact} {mcon mcon via m2c via2 m3c via3 via3 via4 via4} {
    if {![regexp -line "^\\s*contact\\s+$contact\\s+(\\d+)\\s*$" $text line milliohms]} {
      utl::error FLW 965 "$file gives no resistance of contact $contact."
    }
    [$tech findLayer $layer] setResistance [expr {$milliohms / 1000.0}]
  }
}
