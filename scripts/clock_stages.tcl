# ============================================================================
# clock_stages.tcl : stage table of the built clock tree
# ============================================================================

proc abort {message} {
  puts "FAIL  clock_stages: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {STAGES_DB STAGES_LIBS STAGES_SDC FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set rc_file $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
foreach file [concat $::env(STAGES_DB) $::env(STAGES_LIBS) $::env(STAGES_SDC) $rc_file] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}

if {[catch {
  foreach lib $::env(STAGES_LIBS) {
    read_liberty $lib
  }
  read_db $::env(STAGES_DB)
} message]} {
  abort "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  abort "$::env(STAGES_DB) holds no placed design"
}
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
if {[catch {read_sdc $::env(STAGES_SDC)} message]} {
  abort "cannot read $::env(STAGES_SDC): $message"
}
set_propagated_clock [all_clocks]
unset_timing_derate

# Wires from the placement, with the clock on met3 (set_wire_rc -clock of
# the platform). STAGES_WIRE_ESTIMATE holds any further estimate setting
# that the router needs for that.
if {[catch {
  source $rc_file
  if {[info exists ::env(STAGES_WIRE_ESTIMATE)] && $::env(STAGES_WIRE_ESTIMATE) ne ""} {
    eval $::env(STAGES_WIRE_ESTIMATE)
  }
  estimate_parasitics -placement
} message]} {
  abort "cannot estimate parasitics: $message"
}

# Capacitance of met3 (pF per um), for the load column
set wire_cap 0.000215

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
       [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc input_cap {iterm} {
  global input_caps
  set master [[[$iterm getInst] getMaster] getName]
  set key $master/[[$iterm getMTerm] getName]
  if {![info exists input_caps($key)]} {
    set lib_pin [lindex [get_lib_pins -quiet */$key] 0]
    if {$lib_pin eq ""} {
      abort "no Liberty pin $key"
    }
    set input_caps($key) [get_property $lib_pin capacitance]
  }
  return $input_caps($key)
}

proc arrival {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    abort "no timing pin [pin_name $iterm]"
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    abort "[pin_name $iterm] has no clock arrival"
  }
  return $value
}

proc slew {iterm} {
  get_property [get_pins [pin_name $iterm]] slew_max_rise
}

# Rectilinear spanning tree length of a list of x y points (um)
proc span_length {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [lrepeat $count 0]
  set best   [lrepeat $count 1e30]
  lset best 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    set low 1e30
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $inside $i] && [lindex $best $i] < $low} {
        set low  [lindex $best $i]
        set next $i
      }
    }
    lset inside $next 1
    set total [expr {$total + $low}]
    lassign [lindex $points $next] nx ny
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $inside $i]} {
        continue
      }
      lassign [lindex $points $i] x y
      set distance [expr {abs($x - $nx) + abs($y - $ny)}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
    }
  }
  return $total
}

proc median {values} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  set middle [expr {$count / 2}]
  if {$count % 2} {
    return [lindex $sorted $middle]
  }
  expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}
}

proc range {values format} {
  set low  [format $format [tcl::mathfunc::min {*}$values]]
  set high [format $format [tcl::mathfunc::max {*}$values]]
  if {$low eq $high} {
    return $low
  }
  return "$low-$high"
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  abort "[$inst getName] has no clock input"
}

proc clock_output {inst} {
  foreach pin {X GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  abort "[$inst getName] has no clock output"
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Every tree cell is named by the tree script after its part of the tree,
# and clock gates are known by their master. Any other cell on the clock
# would leave the table incomplete.
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  if {[string match *__sdlclkp_* $master]} {
    return gate
  }
  foreach {pattern kind} {
    clk_root          root
    clk_reg_hub_*     hub
    clk_gate_fan_*    fan
    clk_gate_leaf_*   gate_leaf
    clk_free_leaf_*   free_leaf
    clk_free_group_*  stand_in
    clk_sram_hub_*    sram_hub
    clk_sram_leaf_*   sram_leaf
    clk_pad_*         pad
    clk_reach_*       reach
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return ""
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  abort "the layout has no clock port clk"
}

# Nodes from the port down, each with its parent, children and clock pins
set nodes    {}
set queue    {}
set strays   {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend queue [list [$iterm getInst] ""]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry inst parent
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    lappend strays [$inst getName]
    continue
  }
  lappend nodes $inst
  set kind_of($inst)     $kind
  set parent_of($inst)   $parent
  set children_of($inst) {}
  set pins_of($inst)     {}
  if {$parent ne ""} {
    lappend children_of($parent) $inst
  }
  set net [[clock_output $inst] getNet]
  if {$net eq "NULL"} {
    abort "[$inst getName] drives no net"
  }
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} {
      continue
    }
    set load_inst [$load getInst]
    set master    [$load_inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
      lappend pins_of($inst) $load
    } else {
      lappend queue [list $load_inst $inst]
    }
  }
}
if {[llength $strays]} {
  abort "[llength $strays] cells on the clock are no tree cell, such as [lrange $strays 0 2]"
}
if {![llength $nodes] || $kind_of([lindex $nodes 0]) ne "root"} {
  abort "$::env(STAGES_DB) holds no clock tree from clk_root"
}

# Delay cells are left out of the shape of the tree: the structural
# parent and children of a node skip them.
proc shape_parent {inst} {
  set parent $::parent_of($inst)
  while {$parent ne "" && $::kind_of($parent) eq "pad"} {
    set parent $::parent_of($parent)
  }
  return $parent
}

proc shape_children {inst} {
  set result {}
  foreach child $::children_of($inst) {
    if {$::kind_of($child) eq "pad"} {
      lappend result {*}[shape_children $child]
    } else {
      lappend result $child
    }
  }
  return $result
}

# Branch buffers of the register branch: depth counts the branch buffers
# from the root down to a node, height those from it down to a clock gate
# or stand-in.
proc hub_height {inst} {
  global hub_height_of
  if {![info exists hub_height_of($inst)]} {
    set height 0
    foreach child [shape_children $inst] {
      if {$::kind_of($child) in {hub reach}} {
        set height [expr {max($height, [hub_height $child])}]
      }
    }
    set hub_height_of($inst) [expr {$height + ($::kind_of($inst) eq "hub")}]
  }
  return $hub_height_of($inst)
}

proc hub_depth {inst} {
  set depth 0
  for {set node $inst} {$node ne ""} {set node [shape_parent $node]} {
    incr depth [expr {$::kind_of($node) eq "hub"}]
  }
  return $depth
}

proc in_sram_branch {inst} {
  for {set node $inst} {$node ne ""} {set node $::parent_of($node)} {
    if {$::kind_of($node) in {sram_hub sram_leaf}} {
      return 1
    }
  }
  return 0
}

# SRAM branch: a run of single buffers ends where a buffer feeds several,
# so the runs are the head, the branch point feeders and the leaf feeders.
proc sram_run {inst} {
  set run 1
  set node [shape_parent $inst]
  while {$node ne "" && $::kind_of($node) eq "sram_hub"} {
    set fed 0
    foreach child [shape_children $node] {
      incr fed [expr {$::kind_of($child) eq "sram_hub"}]
    }
    if {$fed > 1} {
      incr run
    }
    set node [shape_parent $node]
  }
  set first [expr {[shape_parent $inst] eq "" || $::kind_of([shape_parent $inst]) ne "sram_hub"}]
  if {!$first} {
    set parent [shape_parent $inst]
    set fed 0
    foreach child [shape_children $parent] {
      incr fed [expr {$::kind_of($child) eq "sram_hub"}]
    }
    set first [expr {$fed > 1}]
  }
  list $run $first
}

set stage_order {
  "root buffer"
  "level-1 branch"
  "level-3 branch"
  "last branch point"
  "large gates, first buffer"
  "large gates, second buffer"
  "long-stage repeater"
  "clock gate"
  "stand-in"
  "gate fan"
  "leaf, gated registers"
  "leaf, ungated registers"
  "delay cell, register branch"
  "SRAM head"
  "SRAM head repeater"
  "SRAM branch point feeder"
  "SRAM feeder repeater"
  "SRAM leaf feeder"
  "SRAM leaf feeder repeater"
  "SRAM leaf"
  "delay cell, SRAM branch"
}

proc stage_of {inst} {
  switch $::kind_of($inst) {
    root      {return "root buffer"}
    gate      {return "clock gate"}
    stand_in  {return "stand-in"}
    fan       {return "gate fan"}
    gate_leaf {return "leaf, gated registers"}
    free_leaf {return "leaf, ungated registers"}
    reach     {return "long-stage repeater"}
    sram_leaf {return "SRAM leaf"}
    pad {
      return [expr {[in_sram_branch $inst] ? "delay cell, SRAM branch" : "delay cell, register branch"}]
    }
    hub {
      set shape "[hub_depth $inst] [hub_height $inst]"
      switch $shape {
        "1 3" {return "level-1 branch"}
        "2 2" {return "level-3 branch"}
        "3 1" {return "last branch point"}
        "1 2" {return "large gates, first buffer"}
        "2 1" {return "large gates, second buffer"}
      }
      abort "[$inst getName] is a branch buffer of depth and height $shape, which no stage has"
    }
    sram_hub {
      lassign [sram_run $inst] run first
      switch "$run $first" {
        "1 1" {return "SRAM head"}
        "1 0" {return "SRAM head repeater"}
        "2 1" {return "SRAM branch point feeder"}
        "2 0" {return "SRAM feeder repeater"}
        "3 1" {return "SRAM leaf feeder"}
        "3 0" {return "SRAM leaf feeder repeater"}
      }
      abort "[$inst getName] lies in run $run of the SRAM branch, which no stage has"
    }
  }
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
foreach inst $nodes {
  set input  [clock_input $inst]
  set output [clock_output $inst]
  set points [list [pin_point $output]]
  set load   0.0
  set latest -1e30
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lappend points [pin_point $iterm]
    set load   [expr {$load + [input_cap $iterm]}]
    set latest [expr {max($latest, [arrival $iterm])}]
  }
  set wire [span_length $points]
  set load [expr {$load + $wire * $wire_cap}]
  set in_arrival [arrival $input]
  set arrival_of($inst) $in_arrival
  set stage [stage_of $inst]
  set cell  [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
  dict lappend stage_cells $stage $cell
  dict lappend stage_wires $stage [expr {$wire / 1000.0}]
  dict lappend stage_loads $stage $load
  dict lappend stage_delays $stage [expr {$latest - $in_arrival}]
}

puts "# generated by scripts/clock_stages.tcl from [file normalize $::env(STAGES_DB)]"
puts "# [join [lmap lib $::env(STAGES_LIBS) {file tail $lib}] {, }]"
puts "# no derate, wires from the placement, load = pin capacitance + spanning tree x $wire_cap pF/um,"
puts "# delay = cell input to the latest pin that the cell drives"
puts [format "%-28s %-26s %6s %-11s %-11s %-11s" stage cells count "wire (mm)" "load (pF)" "delay (ns)"]
foreach stage $stage_order {
  if {![dict exists $stage_cells $stage]} {
    continue
  }
  set cells [lsort -unique -dictionary [dict get $stage_cells $stage]]
  puts [format "%-28s %-26s %6d %-11s %-11s %-11s" $stage [join $cells ,] \
    [llength [dict get $stage_cells $stage]] [range [dict get $stage_wires $stage] %.2f] \
    [range [dict get $stage_loads $stage] %.2f] [range [dict get $stage_delays $stage] %.2f]]
}

# ----------------------------------------------------------------------------
# Level-3 doubling
# ----------------------------------------------------------------------------
# A doubled buffer stands beside the one that it copies, on the same input
# wire, and feeds buffers at the same level-3 branch point.
set level3_points [dict create]
set level3_count  0
set most_feeds    0
foreach inst $nodes {
  if {$kind_of($inst) ne "hub" || [stage_of $inst] ne "level-3 branch"} {
    continue
  }
  incr level3_count
  set xs {}
  set ys {}
  foreach child [shape_children $inst] {
    lassign [pin_point [clock_input $child]] x y
    lappend xs $x
    lappend ys $y
  }
  set most_feeds [expr {max($most_feeds, [llength $xs])}]
  set point [list [[[clock_input $inst] getNet] getName] \
    [expr {round([::tcl::mathop::+ {*}$xs] / [llength $xs] / 200.0)}] \
    [expr {round([::tcl::mathop::+ {*}$ys] / [llength $ys] / 200.0)}]]
  dict incr level3_points $point
}
puts [format "level-3 branch: %d branch points, %d doubled buffers, at most %d buffers of the last branch points on one" \
  [dict size $level3_points] [expr {$level3_count - [dict size $level3_points]}] $most_feeds]

# ----------------------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------------------
# Clock pins by kind, and the pins on each leaf
set sink_kinds {gated "registers behind clock gates" free "ungated registers" \
                capture "read capture registers" sram "SRAM clock pins"}
foreach inst $nodes {
  if {![llength $pins_of($inst)]} {
    continue
  }
  if {$kind_of($inst) ni {gate_leaf free_leaf sram_leaf}} {
    abort "[$inst getName] drives clock pins but is no leaf"
  }
  set srams 0
  foreach iterm $pins_of($inst) {
    incr srams [[[$iterm getInst] getMaster] isBlock]
  }
  switch $kind_of($inst) {
    gate_leaf {set kind gated}
    free_leaf {set kind free}
    sram_leaf {set kind [expr {$srams ? "sram" : "capture"}]}
  }
  dict lappend leaf_pins $kind [llength $pins_of($inst)]
}
puts [format "%-30s %7s %7s %s" sinks pins leaves "pins per leaf"]
foreach {kind label} $sink_kinds {
  if {![dict exists $leaf_pins $kind]} {
    continue
  }
  set counts [dict get $leaf_pins $kind]
  puts [format "%-30s %7d %7d %s, median %s" $label [tcl::mathfunc::round [::tcl::mathop::+ {*}$counts]] \
    [llength $counts] [range $counts %d] [format %g [median $counts]]]
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set register_arrivals {}
set sram_arrivals     {}
set slews             {}
foreach inst $nodes {
  foreach iterm $pins_of($inst) {
    set value [arrival $iterm]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_arrivals $value
    } else {
      lappend register_arrivals $value
    }
    lappend slews [slew $iterm]
  }
}

# Clock gates lead their registers by the mean of the registers' arrivals
# less their own, apart for gates that drive leaves and gates that drive
# a fan.
proc pins_below {inst} {
  set pins $::pins_of($inst)
  foreach child $::children_of($inst) {
    lappend pins {*}[pins_below $child]
  }
  return $pins
}
set gate_arrivals {}
set gate_count    0
set copy_count    0
foreach inst $nodes {
  if {$kind_of($inst) ne "gate"} {
    continue
  }
  incr gate_count
  incr copy_count [regexp {_copy[0-9]+$} [$inst getName]]
  lappend gate_arrivals $arrival_of($inst)
  set pins [pins_below $inst]
  set total 0.0
  foreach iterm $pins {
    set total [expr {$total + [arrival $iterm]}]
  }
  set lead [expr {$total / [llength $pins] - $arrival_of($inst)}]
  set drive direct
  foreach child [shape_children $inst] {
    if {$kind_of($child) eq "fan"} {
      set drive fan
    }
  }
  dict lappend gate_leads $drive $lead
}

set earliest [tcl::mathfunc::min {*}$register_arrivals {*}$sram_arrivals]
set latest   [tcl::mathfunc::max {*}$register_arrivals {*}$sram_arrivals]
puts [format "registers %s ns, SRAM pins %s ns, insertion %.3f ns, skew %.3f ns, clock pin slew up to %.3f ns" \
  [range $register_arrivals %.3f] [range $sram_arrivals %.3f] $latest [expr {$latest - $earliest}] \
  [tcl::mathfunc::max {*}$slews]]
puts [format "clock gates: %d (%d copies), clocked at %s ns" $gate_count $copy_count [range $gate_arrivals %.3f]]
foreach {drive label} {direct "driving their leaves" fan "driving a fan"} {
  if {[dict exists $gate_leads $drive]} {
    set leads [dict get $gate_leads $drive]
    puts [format "clock gates %s: %d, ahead of their registers by %s ns, median %.2f" \
      $label [llength $leads] [range $leads %.2f] [median $leads]]
  }
}
set area 0.0
set pads 0
foreach inst $nodes {
  if {$kind_of($inst) eq "gate"} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr pads [expr {$kind_of($inst) eq "pad"}]
}
puts [format "tree cells: %d, %d of them delay cells, %.4f mm2 without the clock gates" \
  [expr {[llength $nodes] - $gate_count}] $pads [expr {$area / 1e6}]]
exit 0
