# ============================================================================
# check_views.tcl : hand-off views read back and compared
# ============================================================================

set failures 0
set passes   0

proc fail {topic message} {
  incr ::failures
  puts "FAIL  [format %-12s $topic] $message"
}

proc pass {topic message} {
  incr ::passes
  puts "pass  [format %-12s $topic] $message"
}

proc verdict {} {
  if {$::failures || !$::passes} {
    puts "check_views: $::failures failed, $::passes passed"
    exit 1
  }
  puts "check_views: all $::passes passed"
  exit 0
}

proc abort {message} {
  fail input $message
  verdict
}

# Runs a command and returns its messages; a Tcl error is a failure.
proc captured {topic command} {
  utl::redirectStringBegin
  set status [catch {uplevel 1 $command} message]
  set text [utl::redirectStringEnd]
  if {$status} {
    fail $topic "$command: $message"
  }
  return $text
}

proc warnings {text} {
  regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\n]*} $text
}

proc same_names {topic what found expected} {
  set missing {}
  foreach name $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    }
  }
  set extra {}
  foreach name [dict keys $found] {
    if {$name ni $expected} {
      lappend extra $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    fail $topic "$what: [llength $missing] ports missing ([lrange $missing 0 4]),\
      [llength $extra] not in the netlist ([lrange $extra 0 4])"
    return 0
  }
  return 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_STEP CHECK_VIEW_DIR CHECK_REVISION CHECK_CORNERS CHECK_MODES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set dir      $::env(CHECK_VIEW_DIR)
set revision $::env(CHECK_REVISION)
set design   frag_reasm
set corners  $::env(CHECK_CORNERS)
set modes    $::env(CHECK_MODES)

set files [list $design.gds $design.lef $design.v]
foreach corner $corners {
  lappend files ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
  lappend files ${design}_$mode.sdc
}
set empty {}
foreach file $files {
  if {![file isfile $dir/$file] || [file size $dir/$file] == 0} {
    lappend empty $file
  }
}
if {[llength $empty]} {
  abort "missing or empty in $dir: $empty"
}
pass files "[llength $files] views in $dir, none empty"

# Ports of the netlist, bit by bit, from its module header
set netlist [open $dir/$design.v]
set header  [read $netlist 200000]
close $netlist
set ports {}
foreach {line direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $header] {
  if {$msb eq ""} {
    dict set ports $name $direction
    continue
  }
  for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
    dict set ports "$name\[$bit\]" $direction
  }
}
if {![dict size $ports]} {
  abort "no port declarations found in $dir/$design.v"
}
set names [dict keys $ports]

# ============================================================================
# Abstract and timing models
# ============================================================================
if {$::env(CHECK_STEP) eq "abstract"} {
  foreach name {CHECK_TECH_LEF CHECK_UNTIMED} {
    if {![info exists ::env($name)]} {
      abort "$name is not set"
    }
  }

  # --------------------------------------------------------------------------
  # LEF abstract
  # --------------------------------------------------------------------------
  captured lef [list read_lef $::env(CHECK_TECH_LEF)]
  set text [captured lef [list read_lef $dir/$design.lef]]
  foreach line [warnings $text] {
    fail lef $line
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    abort "$dir/$design.lef holds no macro $design"
  }
  set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master getType] ne "BLOCK" || $width <= 0 || $height <= 0} {
    fail lef "$design is of class [$master getType], $width x $height um"
  }

  set signals   {}
  set supplies  {}
  set shapeless {}
  foreach mterm [$master getMTerms] {
    set boxes 0
    foreach mpin [$mterm getMPins] {
      incr boxes [llength [$mpin getGeometry]]
    }
    if {!$boxes} {
      lappend shapeless [$mterm getName]
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies [$mterm getName] [$mterm getSigType]
    } else {
      dict set signals [$mterm getName] [$mterm getIoType]
    }
  }
  if {[llength $shapeless]} {
    fail lef "pins without shapes: [lrange $shapeless 0 9]"
  }
  if {[same_names lef "LEF pins" $signals $names]} {
    pass lef "$design, $width x $height um, [dict size $signals] signal pins as in the netlist"
  }
  if {[dict size $supplies] < 2 || "POWER" ni [dict values $supplies] || "GROUND" ni [dict values $supplies]} {
    fail lef "supply pins: $supplies"
  } else {
    pass lef "supply pins: $supplies"
  }

  # --------------------------------------------------------------------------
  # Timing models
  # --------------------------------------------------------------------------
  # Voltage of each corner's cell library, which tells a model made from the
  # wrong library
  set supply {ss 1.60 tt 1.80 ff 1.95}
  set delays {}

  foreach corner $corners {
    set file $dir/${design}_$corner.lib
    set text [captured liberty [list read_liberty $file]]
    foreach line [warnings $text] {
      fail liberty "$corner: $line"
    }
    set library ${revision}_$corner
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
      fail liberty "$file holds no cell $library/$design"
      continue
    }

    set found {}
    foreach port [get_lib_pins -quiet $library/$design/*] {
      set name [get_property $port name]
      if {[string first {[} $name] < 0 && ![dict exists $ports $name]} {
        continue
      }
      dict set found $name [get_property $port direction]
    }
    set complete [same_names liberty "$corner ports" $found $names]

    set clock [get_lib_pins -quiet $library/$design/clk]
    if {$clock eq "" || ![get_property $clock is_clock]} {
      fail liberty "$corner: clk is not a clock pin"
      continue
    }

    # Checks on inputs and clock-to-output arcs on outputs, against clk
    set checked {}
    set launched {}
    foreach arcs [$cell timing_arc_sets] {
      set from [$arcs from]
      set to   [$arcs to]
      if {$from eq "NULL" || $to eq "NULL" || [$from name] ne "clk"} {
        continue
      }
      set to [$to name]
      switch -- [$arcs role] {
        setup         { dict set checked $to 1 }
        {Reg Clk to Q} { dict set launched $to 1 }
      }
    }
    set untimed {}
    dict for {name direction} $ports {
      if {$name eq "clk" || $name in $::env(CHECK_UNTIMED)} {
        continue
      }
      if {$direction eq "input" && ![dict exists $checked $name]} {
        lappend untimed $name
      }
      if {$direction eq "output" && ![dict exists $launched $name]} {
        lappend untimed $name
      }
    }
    if {[llength $untimed]} {
      fail liberty "$corner: [llength $untimed] ports without a check or an arc from clk ([lrange $untimed 0 4])"
      continue
    }

    set model [open $file]
    set body  [read $model]
    close $model
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $body -> voltage]
        || ![dict exists $supply $corner] || abs($voltage - [dict get $supply $corner]) > 0.001} {
      fail liberty "$corner: nominal voltage [expr {[info exists voltage] ? $voltage : {missing}}]"
      continue
    }
    set at [string first {pin("out_valid")} $body]
    if {$at < 0 || ![regexp -start $at {cell_rise\([^)]*\)\s*\{\s*values\(\"([0-9.]+)} $body -> delay]} {
      fail liberty "$corner: no clock-to-output table for out_valid"
      continue
    }
    dict set delays $corner $delay
    if {$complete} {
      pass liberty "$library: [dict size $found] ports, clk a clock, [dict size $checked] checked inputs,\
        [dict size $launched] outputs, clk to out_valid $delay ns at $voltage V"
    }
  }

  # With several corners in one session every model took the slow
  # clock-to-output, so the fast corner must come out earliest.
  if {[dict exists $delays ss] && [dict exists $delays tt] && [dict exists $delays ff]} {
    if {[dict get $delays ff] < [dict get $delays tt] && [dict get $delays tt] < [dict get $delays ss]} {
      pass liberty "clk to out_valid falls from ss to ff: $delays"
    } else {
      fail liberty "clk to out_valid does not fall from ss to ff: $delays"
    }
  }
  verdict
}

# ============================================================================
# Netlist, parasitics and constraints, read flat
# ============================================================================
foreach name {CHECK_LEFS CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
foreach lef $::env(CHECK_LEFS) {
  captured netlist [list read_lef $lef]
}
foreach lib $::env(CHECK_LIBS) {
  captured netlist [list read_liberty $lib]
}
captured netlist [list read_verilog $dir/$design.v]
set text [captured netlist [list link_design $design]]
foreach line [warnings $text] {
  fail netlist $line
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  abort "$dir/$design.v does not link as $design"
}
set found {}
foreach port [get_ports *] {
  dict set found [get_full_name $port] 1
}
set macros [llength [get_cells -quiet -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]]
if {[same_names netlist "netlist ports" $found $names]} {
  pass netlist "$design links, [llength [$block getInsts]] instances, $macros SRAM macros, [dict size $found] ports"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
foreach corner $corners {
  set file $dir/${design}_$corner.spef
  set head [open $file]
  set top  [read $head 400]
  close $head
  if {![regexp {\*DESIGN\s+"([^"]*)"} $top -> named] || $named ne $design} {
    fail spef "$corner: $file names no design $design"
    continue
  }
  set text [captured spef [list read_spef $file]]
  set unknown [warnings $text]
  foreach line [lrange $unknown 0 4] {
    fail spef "$corner: $line"
  }
  append text [captured spef [list report_parasitic_annotation]]
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial] || $partial} {
    fail spef "$corner: partly annotated drivers: [expr {[info exists partial] ? $partial : {no report}}]"
    continue
  }
  regexp {Found (\d+) unannotated drivers} $text -> open
  if {![llength $unknown]} {
    pass spef "$corner: read on the netlist, no unknown net, $open drivers without a load left bare"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
foreach mode $modes {
  set file $dir/${design}_$mode.sdc
  set text [captured sdc [list read_sdc $file]]
  set faults [warnings $text]
  foreach line [lrange $faults 0 4] {
    fail sdc "$mode: $line"
  }
  set clock [get_clocks -quiet clk]
  if {$clock eq ""} {
    fail sdc "$mode: $file defines no clock clk"
    continue
  }
  set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
  if {$sources ne "clk" || ![get_property $clock is_propagated]} {
    fail sdc "$mode: clk has sources {$sources}, propagated [get_property $clock is_propagated]"
    continue
  }
  if {![llength $faults]} {
    pass sdc "$mode: read on the netlist, clk on port clk, period [get_property $clock period] ns, propagated"
  }
}
verdict
