# ============================================================================
# check_floorplan.tcl : placed layout held to the floorplan and scan targets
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

proc judge {topic ok message} {
  if {$ok} {
    pass $topic $message
  } else {
    fail $topic $message
  }
}

proc verdict {} {
  if {$::failures || !$::passes} {
    puts "check_floorplan: $::failures failed, $::passes passed"
    exit 1
  }
  puts "check_floorplan: all $::passes passed"
  exit 0
}

proc abort {message} {
  fail input $message
  verdict
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

proc dbu {microns} {
  expr {round($microns * $::dbu)}
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc covered {region boxes} {
  lassign $region x0 y0 x1 y1
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
      return 1
    }
  }
  return 0
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Cells that pass a signal on unchanged or inverted
proc repeater {inst} {
  regexp {__(clk)?(buf|inv|bufbuf|bufinv|dlybuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]
}

proc physical {master} {
  expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]}
}

proc signal {iterm} {
  expr {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}}
}

proc value {table key default} {
  expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}

proc examples {items} {
  expr {[llength $items] ? ": [join [lrange $items 0 2] {, }]" : ""}
}

proc span {values} {
  format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set die_target       {0 0 2612 3260}
set core_target      {10 10 2602 3250}
set utilization_min  54.0
set utilization_max  56.0
set macro_count      12
set column_count     3
set row_count        4
set channel_min      66.46
set column_min       110.0
set grid_step        6.9
set grid_offset_min  0.8
set grid_offset_max  1.5
set row_pitch        483.0
set capture_count    384
set capture_reach    150.0
set track_share      0.70
set edge_strip       60.0
set pin_span         {0.05 0.38}
set south_reach      300.0
set island_count     169
set island_region    {10.12 10.88 2601.76 1304.66}
set island_grid      {18 9}
set island_east      2460.0
set island_pairs     {{3 4 5 6} {2 3 4 5}}
set island_reach     150.0
# No island may stand east of x = 2460 um or in the east strip, so the
# registers there are held to the farthest free site of the strip south of
# the corridor, (2541.8, 1629.3) um, which lies 552 um from the middle of
# grid cell c16 r8.
set east_reach       560.0
set island_mix {
  flop0 sedfxtp_1  flop1 sedfxtp_1  nand0 nand2_1  nand1 nand2_1  nor0   nor2_1    nor1   nor2_1
  inv0  inv_1      inv1  inv_1      mux   mux2_1   a21oi a21oi_1  o21ai  o21ai_1   xor    xor2_1
  buf   buf_4      tie   conb_1     diode0 diode_2 diode1 diode_2
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach name {CHECK_DEF CHECK_SETTINGS CHECK_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_SETTINGS) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    abort "cannot read $file"
  }
}

# The next stepping moves the host stream to the north half of the east edge.
set revision base
if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) ne ""} {
  set revision $::env(CHECK_REVISION)
}
if {$revision ni {base eco}} {
  abort "CHECK_REVISION is $revision, not base or eco"
}
puts "check_floorplan: revision $revision, $::env(CHECK_DEF)"

set settings [dict create]
set handle [open $::env(CHECK_SETTINGS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle
foreach key {DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_PLACE_HALO} {
  if {![dict exists $settings $key]} {
    abort "$key is missing from $::env(CHECK_SETTINGS)"
  }
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  abort "cannot read the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  abort "$::env(CHECK_DEF) holds no placed design"
}
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
foreach {key wanted} [list DIE_AREA $die_target CORE_AREA $core_target \
                          MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4] {
  set value [dict get $settings $key]
  judge settings [expr {[join $value] eq [join $wanted]}] "$key = $value (wanted $wanted)"
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die  [$block getDieArea]
set rows [$block getRows]
if {![llength $rows]} {
  abort "the layout has no rows"
}
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {microns $value}]
judge outline [expr {[lmap value $die_target {dbu $value}] eq [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]}] \
  [format "die %.3f %.3f %.3f %.3f um, wanted %s" {*}$die_box $die_target]

set core_x0 [$die xMax]; set core_y0 [$die yMax]; set core_x1 [$die xMin]; set core_y1 [$die yMin]
set short_rows 0
foreach row $rows {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [$box xMin])}]
  set core_y0 [expr {min($core_y0, [$box yMin])}]
  set core_x1 [expr {max($core_x1, [$box xMax])}]
  set core_y1 [expr {max($core_y1, [$box yMax])}]
  if {[microns [$box dx]] < 14.0} {
    incr short_rows
  }
}

# Rows start on the site grid inside the core area, so each edge of the
# rows may stand up to one site or one row height inside it.
set site        [[lindex $rows 0] getSite]
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]
set core_box    [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {microns $value}]
lassign $core_target target_x0 target_y0 target_x1 target_y1
lassign $core_box x0 y0 x1 y1
set inset [list [expr {$x0 - $target_x0}] [expr {$y0 - $target_y0}] [expr {$target_x1 - $x1}] [expr {$target_y1 - $y1}]]
set fits [expr {[lindex $inset 0] >= 0 && [lindex $inset 0] < $site_width &&
                [lindex $inset 2] >= 0 && [lindex $inset 2] < $site_width &&
                [lindex $inset 1] >= 0 && [lindex $inset 1] < $row_height &&
                [lindex $inset 3] >= 0 && [lindex $inset 3] < $row_height}]
judge outline $fits [format "rows span %.2f %.2f %.2f %.2f um inside the core area %s" {*}$core_box $core_target]
judge taps [expr {!$short_rows}] "$short_rows rows under 14 um, which get no tap"

set core_width  [microns [expr {$core_x1 - $core_x0}]]
set core_height [microns [expr {$core_y1 - $core_y0}]]
set core_area   [expr {$core_width * $core_height}]
set core_middle [expr {($core_y0 + $core_y1) / 2}]

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# The outline was derived from the synthesized netlist, before scan flops,
# repair buffers and taps, so the figure is taken from that netlist. The
# placed figure is printed beside it.
set placed_cells 0.0
set macro_area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
  } elseif {![physical $master]} {
    set placed_cells [expr {$placed_cells + [area $master]}]
  }
}
set placed [expr {100.0 * ($placed_cells + $macro_area) / $core_area}]

set topic utilization
if {![info exists ::env(CHECK_NETLIST)] || ![file readable $::env(CHECK_NETLIST)]} {
  fail $topic "no readable netlist in CHECK_NETLIST; placed [format %.1f $placed] %"
} else {
  set netlist_cells  0.0
  set netlist_macros 0.0
  set masters [dict create]
  set handle [open $::env(CHECK_NETLIST)]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $line -> name]} {
      continue
    }
    if {![dict exists $masters $name]} {
      dict set masters $name [[ord::get_db] findMaster $name]
    }
    set master [dict get $masters $name]
    if {$master eq "NULL"} {
      continue
    }
    if {[$master isBlock]} {
      set netlist_macros [expr {$netlist_macros + [area $master]}]
    } elseif {![physical $master]} {
      set netlist_cells [expr {$netlist_cells + [area $master]}]
    }
  }
  close $handle
  set utilization [expr {100.0 * ($netlist_cells + $netlist_macros) / $core_area}]
  judge $topic [expr {$utilization >= $utilization_min && $utilization <= $utilization_max && $netlist_macros > 0}] \
    [format "%.2f %% at the floorplan (cells %.3f mm2, macros %.3f mm2, core %.3f mm2), wanted %.0f to %.0f %%; placed %.1f %%" \
      $utilization [expr {$netlist_cells / 1e6}] [expr {$netlist_macros / 1e6}] [expr {$core_area / 1e6}] \
      $utilization_min $utilization_max $placed]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != $macro_count} {
  abort "[llength $macros] macros found, $macro_count expected"
}
set master       [[lindex $macros 0] getMaster]
set macro_width  [$master getWidth]
set macro_height [$master getHeight]

set turned   {}
set loose    {}
set unnamed  {}
set columns  [lsort -integer -unique [lmap inst $macros {[$inst getBBox] xMin}]]
set bottoms  [lsort -integer -unique [lmap inst $macros {[$inst getBBox] yMin}]]
foreach inst $macros {
  if {[$inst getOrient] ne "R0"} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend loose [$inst getName]
  }
  if {![regexp {u_bank_(\d+)_lane_(\d+)} [$inst getName] -> bank lane]} {
    lappend unnamed [$inst getName]
  }
}
judge macros [expr {![llength $turned]}] \
  "[expr {$macro_count - [llength $turned]}] of $macro_count macros in orientation R0[examples $turned]"
judge macros [expr {![llength $loose]}] \
  "[expr {$macro_count - [llength $loose]}] of $macro_count macros fixed[examples $loose]"

set block_west  [lindex $columns 0]
set block_east  [expr {[lindex $columns end] + $macro_width}]
set block_south [lindex $bottoms 0]
set gridded [expr {[llength $columns] == $column_count && [llength $bottoms] == $row_count && ![llength $unnamed]}]
set topic banks
if {!$gridded} {
  fail $topic "macros in [llength $columns] columns and [llength $bottoms] rows, not $column_count by $row_count[examples $unnamed]"
} else {
  set misplaced {}
  foreach inst $macros {
    regexp {u_bank_(\d+)_lane_(\d+)} [$inst getName] -> bank lane
    set column [lsearch $columns [[$inst getBBox] xMin]]
    set row    [lsearch $bottoms [[$inst getBBox] yMin]]
    if {$column != $bank || $row != $lane} {
      lappend misplaced "bank $bank lane $lane in column $column row $row"
    }
  }
  judge $topic [expr {![llength $misplaced]}] \
    "[expr {$macro_count - [llength $misplaced]}] of $macro_count macros with bank c in column c and lane l in row l from the south[examples $misplaced]"
}

# ----------------------------------------------------------------------------
# Channels and grid
# ----------------------------------------------------------------------------
set channel_regions {}
set column_channels {}
if {$gridded} {
  set widths {}
  set west_edge $core_x0
  foreach x $columns {
    lappend widths [microns [expr {$x - $west_edge}]]
    lappend column_channels [list $west_edge $x]
    lappend channel_regions [list $west_edge $block_south $x $core_y1]
    set west_edge [expr {$x + $macro_width}]
  }
  judge channels [expr {[tcl::mathfunc::min {*}$widths] >= $column_min - 0.001}] \
    [format "west of the columns %s um, at least %.2f wanted" [lmap value $widths {format %.2f $value}] $column_min]

  set gaps    {}
  set pitches {}
  set tops    [lmap y $bottoms {expr {$y + $macro_height}}]
  for {set row 0} {$row < $row_count} {incr row} {
    set top   [lindex $tops $row]
    set above [expr {$row + 1 < $row_count ? [lindex $bottoms [expr {$row + 1}]] : $core_y1}]
    lappend gaps [microns [expr {$above - $top}]]
    lappend channel_regions [list $core_x0 $top $block_east $above]
    if {$row > 0} {
      lappend pitches [microns [expr {[lindex $bottoms $row] - [lindex $bottoms [expr {$row - 1}]]}]]
    }
  }
  judge channels [expr {[tcl::mathfunc::min {*}$gaps] >= $channel_min - 0.001}] \
    [format "above the rows %s um, at least %.2f wanted" [lmap value $gaps {format %.2f $value}] $channel_min]
  judge channels [expr {[lindex $gaps end] < $channel_min + $grid_step}] \
    [format "top row %.2f um below the core's north edge, under %.2f wanted" [lindex $gaps end] [expr {$channel_min + $grid_step}]]
  judge channels [expr {abs([tcl::mathfunc::min {*}$pitches] - $row_pitch) < 0.01 && abs([tcl::mathfunc::max {*}$pitches] - $row_pitch) < 0.01}] \
    [format "row pitch %s um, %.1f wanted" [lmap value $pitches {format %.2f $value}] $row_pitch]

  set offsets [lmap y $tops {expr {fmod([microns $y], $grid_step)}}]
  set low  [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  judge grid [expr {$high - $low < 0.002 && $low >= $grid_offset_min && $high <= $grid_offset_max}] \
    [format "top edges %.3f to %.3f um above the %.1f um grid, one offset of %.1f to %.1f wanted" \
      $low $high $grid_step $grid_offset_min $grid_offset_max]
} else {
  fail channels "the channels are not judged while the macros stand off their grid"
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------
lassign [dict get $settings MACRO_PLACE_HALO] halo_x halo_y
set halo_x [dbu $halo_x]
set halo_y [dbu $halo_y]
set nearest 1e12
set inside  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $block_south - $halo_y || [$box xMin] > $block_east + $halo_x} {
    continue
  }
  foreach macro $macros {
    set around [$macro getBBox]
    set dx [expr {max([$around xMin] - [$box xMax], [$box xMin] - [$around xMax], 0)}]
    set dy [expr {max([$around yMin] - [$box yMax], [$box yMin] - [$around yMax], 0)}]
    set nearest [expr {min($nearest, max($dx, $dy))}]
    if {$dx < $halo_x && $dy < $halo_y} {
      lappend inside [$inst getName]
    }
  }
}
judge halos [expr {![llength $inside]}] \
  [format "%d cells inside the macro halo of %s um, nearest at %.2f um%s" [llength $inside] \
    [join [dict get $settings MACRO_PLACE_HALO] " x "] [microns $nearest] [examples $inside]]

# ----------------------------------------------------------------------------
# Nets joined through repeaters
# ----------------------------------------------------------------------------
# A wire that the flow has buffered is judged as one, from its driver to
# its last loads.
array set parent {}
proc root {id} {
  while {$::parent($id) != $id} {
    set ::parent($id) $::parent($::parent($id))
    set id $::parent($id)
  }
  return $id
}
foreach net [$block getNets] {
  set parent([$net getId]) [$net getId]
}
foreach inst [$block getInsts] {
  if {![repeater $inst]} {
    continue
  }
  set ends {}
  foreach iterm [$inst getITerms] {
    if {[signal $iterm]} {
      lappend ends [root [[$iterm getNet] getId]]
    }
  }
  foreach end [lrange $ends 1 end] {
    set parent($end) [root [lindex $ends 0]]
  }
}

# ----------------------------------------------------------------------------
# Read capture registers
# ----------------------------------------------------------------------------
# Each dout1 pin drives at most 27.6 fF, so its register stands within the
# reach below, counted from the pin to the register's input pin.
set captures  [dict create]
set distances {}
set far       {}
set logic     {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set queue [list [$iterm getNet]]
    set found 0
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[regexp {__diode} [[$inst getMaster] getName]]} {
          continue
        }
        if {[repeater $inst]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [$out getNet]
            }
          }
        } elseif {[[$inst getMaster] isSequential]} {
          lassign [centre [$load getBBox]] x y
          set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
          lappend distances $distance
          dict set captures [$inst getName] [$macro getName]
          incr found
          if {$distance > $capture_reach} {
            lappend far [format "%s %.1f um" [$inst getName] $distance]
          }
        } else {
          lappend logic "[$macro getName]/[[$iterm getMTerm] getName] [$inst getName]"
        }
      }
    }
    if {!$found} {
      lappend logic "[$macro getName]/[[$iterm getMTerm] getName] reaches no register"
    }
  }
}
set topic capture
set count [dict size $captures]
if {![llength $distances]} {
  fail $topic "no dout1 pin reaches a register"
} else {
  judge $topic [expr {$count == $capture_count && [llength $distances] == $capture_count && ![llength $logic]}] \
    "$count registers on [llength $distances] dout1 pins ($capture_count wanted), [llength $logic] pins with logic or no register[examples $logic]"
  judge $topic [expr {![llength $far]}] \
    [format "%s um of wire from pin to register, %.0f um allowed%s" [span $distances] $capture_reach [examples $far]]
}
set loose {}
foreach name [dict keys $captures] {
  if {![[$block findInst $name] isFixed]} {
    lappend loose $name
  }
}
judge $topic [expr {$count && ![llength $loose]}] "[expr {$count - [llength $loose]}] of $count registers fixed[examples $loose]"

# ----------------------------------------------------------------------------
# Read path in the block
# ----------------------------------------------------------------------------
# The three-bank read mux of each lane may stand in the row channels. Its
# cells are those in the block fed only by the captures, the page store's
# own registers, other mux cells and the select decoders, and a decoder is
# a cell in the block that feeds mux cells alone.
proc drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        lappend found ""
        break
      }
      set cell [$driver getInst]
      if {![repeater $cell]} {
        lappend found [$cell getName]
        break
      }
      set net "NULL"
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          set net [$input getNet]
        }
      }
      if {$net eq "NULL"} {
        lappend found ""
        break
      }
    }
  }
  return $found
}

proc loads {inst} {
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[repeater $cell]} {
        foreach out [$cell getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend found [$cell getName]
      }
    }
  }
  return $found
}

set read_path  [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master] || [repeater $inst]} {
    continue
  }
  if {[dict exists $captures [$inst getName]] ||
      ([$master isSequential] && [string match u_page_store.* [$inst getName]])} {
    dict set read_path [$inst getName] register
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {![$master isSequential] && $y > $block_south && $x < $block_east} {
    lappend candidates $inst
  }
}

# A mux cell takes at least one input from the read path, since the
# reader's valid and reset gate the last stage of the mux. A decoder feeds
# mux cells alone. The two depend on each other, so every cell in the block
# is first taken as a mux cell, and cells that break both rules are dropped
# until none is left to drop.
set sources [dict create]
set targets [dict create]
set marked  [dict create]
foreach inst $candidates {
  dict set sources [$inst getName] [drivers $inst]
  dict set targets [$inst getName] [loads $inst]
  dict set marked  [$inst getName] mux
}
set changed 1
while {$changed} {
  set changed 0
  dict for {name kind} $marked {
    set fed 0
    foreach source [dict get $sources $name] {
      if {[dict exists $read_path $source] || [dict exists $marked $source]} {
        set fed 1
      }
    }
    set feeds [llength [dict get $targets $name]]
    foreach target [dict get $targets $name] {
      if {[value $marked $target ""] ne "mux"} {
        set feeds 0
      }
    }
    set now [expr {$fed ? "mux" : $feeds ? "decoder" : ""}]
    if {$now eq ""} {
      dict unset marked $name
      set changed 1
    } elseif {$now ne $kind} {
      dict set marked $name $now
      set changed 1
    }
  }
}
set read_path [dict merge $read_path $marked]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# The corridor is the east strip north of the core's middle and the east
# edge from the top of the base host stream pins up to the middle.
set pins_top [expr {[$die yMin] + round([lindex $pin_span 1] * [$die dy])}]
set corridor [list \
  [list $block_east $core_middle $core_x1 $core_y1] \
  [list [expr {$core_x1 - [dbu $edge_strip]}] $pins_top $core_x1 $core_middle]]

set soft {}
set hard {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    continue
  }
  set box  [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft $area
  } else {
    lappend hard $area
  }
}
if {[llength $channel_regions]} {
  set open 0
  foreach {x0 x1} [join $column_channels] {
    if {![covered [list [expr {$x1 - [dbu $column_min]}] $block_south $x1 $core_y1] $soft]} {
      incr open
    }
  }
  foreach region [lrange $channel_regions $column_count end] {
    if {![covered $region $soft]} {
      incr open
    }
  }
  judge keepouts [expr {!$open}] \
    "soft blockages over [expr {[llength $channel_regions] - $open}] of [llength $channel_regions] channels"
}
set open 0
foreach region $corridor {
  if {![covered $region $hard]} {
    incr open
  }
}
# The next stepping takes the corridor's blockages out to buffer its moved
# nets there, so only the base must keep them.
if {$revision eq "base"} {
  judge keepouts [expr {!$open}] \
    "placement blockages over [expr {[llength $corridor] - $open}] of [llength $corridor] parts of the corridor"
} else {
  pass keepouts "corridor blockages taken out by the next stepping ([llength $corridor] parts, $open open)"
}

# The next stepping may buffer its moved host stream nets in the corridor.
set host_groups [dict create]
if {$revision eq "eco"} {
  foreach bterm [$block getBTerms] {
    if {[string match out_* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set host_groups [root [[$bterm getNet] getId]] 1
    }
  }
}

set in_channels {}
set in_corridor {}
set on_host     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical $master]} {
    continue
  }
  set box [$inst getBBox]
  foreach region $corridor {
    if {[overlaps $box {*}$region]} {
      set host 0
      if {[repeater $inst]} {
        foreach iterm [$inst getITerms] {
          if {[signal $iterm] && [dict exists $host_groups [root [[$iterm getNet] getId]]]} {
            set host 1
          }
        }
      }
      if {$host} {
        incr on_host
      } else {
        lappend in_corridor "[$inst getName] ([$master getName])"
      }
      break
    }
  }
  if {[repeater $inst] || [regexp {__(s?dlclkp|conb)_} [$master getName]] ||
      [dict exists $read_path [$inst getName]]} {
    continue
  }
  foreach region $channel_regions {
    if {[overlaps $box {*}$region]} {
      lappend in_channels "[$inst getName] ([$master getName])"
      break
    }
  }
}
set allowed [expr {$revision eq "eco" ? " besides $on_host repeaters of the out_* nets" : ""}]
judge corridor [expr {![llength $in_corridor]}] \
  "[llength $in_corridor] cells in the corridor$allowed[examples $in_corridor]"
if {[llength $channel_regions]} {
  judge keepouts [expr {![llength $in_channels]}] \
    "[llength $in_channels] cells in the channels besides repeaters, clock gates, ties and [dict size $read_path] of the read path[examples $in_channels]"
}

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------
lassign $island_region region_x0 region_y0 region_x1 region_y1
lassign $island_grid grid_columns grid_rows
set grid_pitch   [expr {($region_x1 - $region_x0) / $grid_columns}]
set island_names {}
for {set column 0} {$column < $grid_columns} {incr column} {
  if {$region_x0 + ($column + 0.5) * $grid_pitch > $island_east} {
    continue
  }
  for {set row 0} {$row < $grid_rows} {incr row} {
    lappend island_names [format spare_c%02d_r%da $column $row]
    if {$column in [lindex $island_pairs 0] && $row in [lindex $island_pairs 1]} {
      lappend island_names [format spare_c%02d_r%db $column $row]
    }
  }
}

set islands [dict create]
set strays  {}
set loose   {}
set spares  0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spares
  if {![$inst isFixed]} {
    lappend loose $name
  }
  if {[regexp {^(spare_c\d\d_r\d[ab])_(\w+)$} $name -> island role]} {
    dict set islands $island $role $inst
  } else {
    lappend strays $name
  }
}

# Count and names
set absent {}
foreach island $island_names {
  if {![dict exists $islands $island]} {
    lappend absent "$island missing"
  }
}
foreach island [dict keys $islands] {
  if {$island ni $island_names} {
    lappend absent "$island off the grid"
  }
}
set found [expr {[llength $island_names] - [llength [lsearch -all $absent *missing]]}]
judge islands [expr {![llength $absent] && [llength $island_names] == $island_count}] \
  "$found of $island_count islands of the grid in the layout, [llength [lsearch -all $absent {*off the grid}]] off the grid[examples $absent]"

# Cell mix
set mixed {}
dict for {island cells} $islands {
  set wrong {}
  foreach {role type} $island_mix {
    if {![dict exists $cells $role]} {
      lappend wrong "no $role"
    } elseif {[[[dict get $cells $role] getMaster] getName] ne "sky130_fd_sc_hd__$type"} {
      lappend wrong "$role [[[dict get $cells $role] getMaster] getName]"
    }
  }
  foreach role [dict keys $cells] {
    if {![dict exists $island_mix $role]} {
      lappend wrong "extra $role"
    }
  }
  if {[llength $wrong]} {
    lappend mixed "$island [join $wrong {, }]"
  }
}
set cell_count [expr {[llength $island_mix] / 2}]
judge islands [expr {[dict size $islands] && ![llength $mixed] && ![llength $strays]}] \
  "[expr {[dict size $islands] - [llength $mixed]}] of [dict size $islands] islands with the $cell_count cells of the mix, [llength $strays] spare cells outside an island[examples [concat $mixed $strays]]"
judge islands [expr {$spares && ![llength $loose]}] "[expr {$spares - [llength $loose]}] of $spares spare cells fixed[examples $loose]"

# Places
set grid_top  [dbu $region_y1]
set grid_east [dbu $island_east]
set astray    [dict create block {} channels {} strip {} east {}]
dict for {island cells} $islands {
  set places {}
  dict for {role inst} $cells {
    set box [$inst getBBox]
    if {[$box xMax] > $block_east && [$box yMax] > $grid_top} {
      set place strip
    } elseif {[$box xMax] > $grid_east} {
      set place east
    } elseif {[$box yMax] > $grid_top} {
      set place block
      foreach area $soft {
        if {[overlaps $box {*}$area]} {
          set place channels
        }
      }
    } else {
      continue
    }
    dict set places $place 1
  }
  foreach place [dict keys $places] {
    dict lappend astray $place $island
  }
}
set placed_wrong [concat {*}[dict values $astray]]
judge islands [expr {[dict size $islands] && ![llength $placed_wrong]}] \
  [format "%d islands in the macro block, %d in its channels, %d in the east strip and %d east of x = %.0f um%s" \
    [llength [dict get $astray block]] [llength [dict get $astray channels]] [llength [dict get $astray strip]] \
    [llength [dict get $astray east]] $island_east [examples $placed_wrong]]

# Free sites beside the tie cells
# Fill and tap cells may take a free site, since they hold no poly that the
# tie cell's npc.2 rule could meet. Decap cells hold poly and count.
set site_dbu  [$site getWidth]
set tie_rows  [dict create]
foreach island [dict keys $islands] {
  if {[dict exists $islands $island tie]} {
    set tie [dict get $islands $island tie]
    dict lappend tie_rows [[$tie getBBox] yMin] $tie
  }
}
set crowded   {}
set fillers   0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $tie_rows [$box yMin]]} {
    continue
  }
  foreach tie [dict get $tie_rows [$box yMin]] {
    set around [$tie getBBox]
    set gap [expr {max([$box xMin] - [$around xMax], [$around xMin] - [$box xMax])}]
    if {$gap >= $site_dbu || [$inst getName] eq [$tie getName]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      incr fillers
    } else {
      lappend crowded [format "%s %.2f um from %s (%s)" [$tie getName] [microns $gap] [$inst getName] [$master getName]]
    }
  }
}
set tie_count [llength [concat {*}[dict values $tie_rows]]]
judge islands [expr {$tie_count && ![llength $crowded]}] \
  "[expr {$tie_count - [llength [lsort -unique [lmap entry $crowded {lindex [split $entry] 0}]]]}] of $tie_count tie cells with a free site on each side, $fillers fill or tap cells in them[examples $crowded]"

# Reach from the registers
# Distances run from a register's middle to the middle of the nearest
# island's bounding box.
set middles {}
dict for {island cells} $islands {
  set boxes [lmap inst [dict values $cells] { $inst getBBox }]
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lappend middles [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] $island
}
set counts [dict create grid 0 east 0]
set worst  [dict create grid {0 {} {}} east {0 {} {}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock] || ![$master isSequential] || [regexp {__s?dlclkp} [$master getName]] ||
      [string match spare_* $name] || [dict exists $captures $name]} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {$y <= $grid_top} {
    set group [expr {$x <= $grid_east ? "grid" : "east"}]
  } elseif {$x > $block_east && $y <= $core_middle} {
    set group east
  } else {
    continue
  }
  set best 1e12
  set nearest ""
  foreach {middle_x middle_y island} $middles {
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $island
    }
  }
  dict incr counts $group
  if {$best > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $best $name $nearest]
  }
}
foreach {group limit where} [list \
    grid $island_reach [format "in the grid (x up to %.0f um, y up to %.2f um)" $island_east $region_y1] \
    east $east_reach   [format "east of the grid and in the east strip up to y = %.2f um" [microns $core_middle]]] {
  lassign [dict get $worst $group] farthest register island
  set count [dict get $counts $group]
  if {![llength $middles]} {
    fail reach "no island to measure the $count registers $where from"
  } elseif {!$count} {
    fail reach "no registers $where"
  } else {
    judge reach [expr {[microns $farthest] <= $limit}] \
      [format "%d registers %s, farthest %.1f um from an island (%s to %s), %.0f um allowed" \
        $count $where [microns $farthest] $register $island $limit]
  }
}

# ----------------------------------------------------------------------------
# Channel wires
# ----------------------------------------------------------------------------
# Every wire from the block down to the logic region descends in a column
# channel or the east strip. A pin in a channel is charged to it, and a pin
# over a macro to the nearer channel beside that macro. Wires are followed
# through repeaters, a wire on k channels counts 1/k in each, and pins on
# the south edge of the bottom row leave the block directly.
proc channel_of {x} {
  set column 0
  foreach span $::column_channels {
    lassign $span west east
    if {$x <= $east} {
      return $column
    }
    if {$x < $east + $::macro_width} {
      return [expr {$x - $east <= $east + $::macro_width - $x ? $column : $column + 1}]
    }
    incr column
  }
  return $column
}

if {$gridded} {
  set touched [dict create]
  set reaches [dict create]
  set kinds   [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[repeater $inst] || [physical $master]} {
      continue
    }
    lassign [centre [$inst getBBox]] x y
    set inside [expr {[$master isBlock] || ($y > $block_south && $x < $block_east)}]
    set read   [dict exists $read_path [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {![signal $iterm]} {
        continue
      }
      set group [root [[$iterm getNet] getId]]
      lassign [centre [$iterm getBBox]] pin_x pin_y
      if {!$inside} {
        if {$pin_y < $block_south} {
          dict set reaches $group 1
        }
        continue
      }
      if {[$master isBlock] && [[$iterm getBBox] yMin] <= $block_south} {
        continue
      }
      dict set touched $group [channel_of $pin_x] 1
      if {$read && [$iterm isOutputSignal]} {
        dict set kinds $group read 1
      } elseif {[$master isBlock]} {
        dict set kinds $group macro 1
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      if {[$bterm getNet] ne "NULL" && [lindex [centre [lindex [$pin getBoxes] 0]] 1] < $block_south} {
        dict set reaches [root [[$bterm getNet] getId]] 1
      }
    }
  }

  set load [dict create]
  dict for {group channels} $touched {
    if {![dict exists $reaches $group]} {
      continue
    }
    set share [expr {1.0 / [dict size $channels]}]
    set kind  [expr {[dict exists $kinds $group read] ? "read" : [dict exists $kinds $group macro] ? "macro" : "other"}]
    foreach channel [dict keys $channels] {
      dict set load $channel,$kind [expr {[value $load $channel,$kind 0.0] + $share}]
    }
  }

  # Vertical tracks of met2 and met4, less those under the power straps
  # beside the bottom row
  set tech   [ord::get_db_tech]
  set straps [dict create met2 {} met4 {}]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox yMin] >= $block_south + $macro_height || [$sbox yMax] <= $block_south} {
          continue
        }
        set layer_name [[$sbox getTechLayer] getName]
        if {[dict exists $straps $layer_name]} {
          set pitch [[$sbox getTechLayer] getPitch]
          dict lappend straps $layer_name [list [expr {[$sbox xMin] - $pitch / 2}] [expr {[$sbox xMax] + $pitch / 2}]]
        }
      }
    }
  }
  set spans [concat $column_channels [list [list $block_east $core_x1]]]
  for {set channel 0} {$channel < [llength $spans]} {incr channel} {
    lassign [lindex $spans $channel] x0 x1
    set tracks {}
    foreach layer_name {met2 met4} {
      set grid  [$block findTrackGrid [$tech findLayer $layer_name]]
      set count 0
      if {$grid ne "NULL"} {
        foreach x [$grid getGridX] {
          if {$x <= $x0 || $x >= $x1} {
            continue
          }
          set free 1
          foreach strap [dict get $straps $layer_name] {
            if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} {
              set free 0
            }
          }
          incr count $free
        }
      }
      lappend tracks $count
    }
    set capacity [expr {[lindex $tracks 0] + [lindex $tracks 1]}]
    set read     [value $load $channel,read 0.0]
    set macro    [value $load $channel,macro 0.0]
    set other    [value $load $channel,other 0.0]
    set wires    [expr {$read + $macro + $other}]
    set used     [expr {$capacity ? 100.0 * $wires / $capacity : 100.0}]
    set name     [expr {$channel < $column_count ? "west of column $channel" : "east strip"}]
    judge wiring [expr {$capacity && $wires <= $track_share * $capacity}] \
      [format "%s: %.0f wires (read path %.0f, macro pins %.0f, other %.0f) in %d tracks (met2 %d, met4 %d), %.0f %%, %.0f %% allowed" \
        $name $wires $read $macro $other $capacity {*}$tracks $used [expr {100 * $track_share}]]
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set band_low   [expr {[lindex $pin_span 0] * $die_height}]
set band_high  [expr {[lindex $pin_span 1] * $die_height}]
if {$revision eq "eco"} {
  set host_low  [expr {0.5 * $die_height}]
  set host_high $die_height
  set host_side "north half of the east edge"
} else {
  set host_low  $band_low
  set host_high $band_high
  set host_side [format "east edge from %.1f to %.1f um" $band_low $band_high]
}

set clock_x ""
set groups  [dict create west {} east {} south {}]
set astray  [dict create west {} east {} clock {} south {} layers {}]
set supply  0
set signals 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    dict lappend astray layers "$name has no pin"
    continue
  }
  set box   [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  lassign [lmap value [centre $box] {microns $value}] x y
  set side  [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    incr supply
    if {$layer ne "met5"} {
      dict lappend astray layers "supply pin $name on $layer"
    }
    continue
  }
  incr signals
  if {$layer ni {met1 met2 met3 met4}} {
    dict lappend astray layers "$name on $layer"
  }
  if {[string match in_* $name]} {
    dict lappend groups west $y
    if {$side ne "west" || $y < $band_low || $y > $band_high} {
      dict lappend astray west [format "%s at %s %.1f um" $name $side $y]
    }
  } elseif {[string match out_* $name]} {
    dict lappend groups east $y
    if {$side ne "east" || $y < $host_low || $y > $host_high} {
      dict lappend astray east [format "%s at %s %.1f um" $name $side $y]
    }
  } elseif {$name eq "clk"} {
    set clock_x    $x
    set clock_side $side
    if {$side ne "south" || abs($x - $die_width / 2) > 1.0} {
      dict lappend astray clock $name
    }
  } elseif {[regexp {^(rst_n|scan_en|scan_in|scan_out)} $name]} {
    dict lappend groups south [list $name $side $x]
  } else {
    dict lappend astray layers "$name is not a port of the plan"
  }
}
set reach 0.0
foreach entry [dict get $groups south] {
  lassign $entry name side x
  set distance [expr {$clock_x eq "" ? 1e9 : abs($x - $clock_x)}]
  set reach [expr {max($reach, $distance)}]
  if {$side ne "south" || $distance > $south_reach} {
    dict lappend astray south [format "%s at %s x %.1f um" $name $side $x]
  }
}

set edges [dict create west "in_*" east "out_*"]
dict for {edge pattern} $edges {
  set wrong [dict get $astray $edge]
  set where [expr {[llength [dict get $groups $edge]] ? [span [dict get $groups $edge]] : "none"}]
  set wanted [expr {$edge eq "west" ? [format "west edge from %.1f to %.1f um" $band_low $band_high] : $host_side}]
  judge pins [expr {![llength $wrong] && [llength [dict get $groups $edge]]}] \
    "[llength [dict get $groups $edge]] $pattern pins at y $where um, $wanted; [llength $wrong] astray[examples $wrong]"
}
judge pins [expr {$clock_x ne "" && ![llength [dict get $astray clock]]}] \
  [expr {$clock_x eq "" ? "no clk pin" : [format "clk on the %s edge at x %.2f um, %.2f um from the middle of the south edge, 1 um allowed" \
    $clock_side $clock_x [expr {abs($clock_x - $die_width / 2)}]]}]
judge pins [expr {[llength [dict get $groups south]] && ![llength [dict get $astray south]]}] \
  [format "%d reset and scan pins, farthest %.1f um from clk, %.0f um allowed on the south edge%s" \
    [llength [dict get $groups south]] $reach $south_reach [examples [dict get $astray south]]]
judge pins [expr {![llength [dict get $astray layers]]}] \
  "$signals signal pins on met1 to met4 and $supply supply pins on met5 wanted; [llength [dict get $astray layers]] astray[examples [dict get $astray layers]]"

# ----------------------------------------------------------------------------
# Power grid layers
# ----------------------------------------------------------------------------
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
        dict incr grid_layers [[$sbox getTechLayer] getName]
      }
    }
  }
}
set layers [lsort [dict keys $grid_layers]]
judge grid [expr {$layers eq {met1 met4 met5}}] "power grid on {$layers}, met1 rails with met4 and met5 straps wanted"

# ----------------------------------------------------------------------------
# Signal wire layers
# ----------------------------------------------------------------------------
# Routed signal nets are read from the DEF text, which is faster than
# decoding every wire.
set handle  [open $::env(CHECK_DEF)]
set section ""
set wires   [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^(NETS|SPECIALNETS|END)\M} $line -> word]} {
    set section [expr {$word eq "NETS" ? "nets" : ""}]
    continue
  }
  if {$section eq "nets"} {
    foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(\w+)} $line] {
      dict incr wires $layer
    }
  }
}
close $handle
set above [lsearch -all -inline -not -regexp [dict keys $wires] {^(li1|met[1-4])$}]
if {[llength $above]} {
  fail layers "signal wires on [lsort $above], above met4"
} elseif {[dict size $wires]} {
  pass layers "signal wires on [lsort [dict keys $wires]] only"
} else {
  pass layers "no signal wires yet, and the settings hold routing to met1 to met4"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Sinks of a net through repeaters: {pins ports}
proc fanout {net} {
  set pins {}
  set ports {}
  set visited [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      # Antenna loads of the router are buffers that drive no net
      if {[repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  list $pins $ports
}

proc from_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [repeater [$driver getInst]]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops [dict create]
set clock_gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {__se?df} $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {__s?dlclkp} $master]} {
    lappend clock_gates $inst
  } elseif {[regexp {__e?df[a-z]+_\d+$} $master]} {
    fail scan "[$inst getName] ($master) is a flop without scan"
  }
}
set total [dict size $scan_flops]

set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set tail "scan_out\[$chain\]"
  if {$head eq "NULL" || [$block findBTerm $tail] eq "NULL"} {
    fail scan "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net    [$head getNet]
  set length 0
  set status ""
  while {$status eq ""} {
    lassign [fanout $net] pins ports
    set scd {}
    foreach pin $pins {
      if {[[$pin getMTerm] getName] eq "SCD"} {
        lappend scd $pin
      }
    }
    set outputs [lsearch -all -inline $ports scan_out*]
    if {[llength $scd] == 0 && $outputs eq [list $tail]} {
      set status done
    } elseif {[llength $scd] != 1 || [llength $outputs]} {
      set status "branches after $length flops ([llength $scd] scan inputs, scan outputs {$outputs})"
    } else {
      set inst [[lindex $scd 0] getInst]
      set name [$inst getName]
      if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
        set status "meets $name twice or off the scan flops"
      } else {
        dict set scan_flops $name 1
        incr length
        set last $inst
        set net [[$inst findITerm Q] getNet]
      }
    }
  }
  if {$status ne "done"} {
    fail scan "chain $chain $status"
    continue
  }
  lappend lengths $length
  if {[from_port [$last findITerm D]] eq "rst_n"} {
    fail scan "chain $chain ends on [$last getName], the first stage of the reset synchronizer"
  }
}

set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
if {[llength $lengths] == 8} {
  set longest  [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > max(1, 0.01 * $longest)} {
    fail scan "chain lengths $lengths are not near equal"
  } elseif {$unchained} {
    fail scan "$unchained of $total scan flops are in no chain"
  } else {
    pass scan "eight chains of $shortest to $longest flops hold all $total scan flops"
  }
}

lassign [fanout [[$block findBTerm scan_en] getNet]] pins ports
set enables [dict create]
foreach pin $pins {
  dict set enables [[$pin getInst] getName] [[$pin getMTerm] getName]
}
set missing 0
foreach name [dict keys $scan_flops] {
  if {![dict exists $enables $name] || [dict get $enables $name] ne "SCE"} {
    incr missing
  }
}
foreach inst $clock_gates {
  if {![dict exists $enables [$inst getName]]} {
    incr missing
  }
}
if {$missing} {
  fail scan "$missing scan flops or clock gates do not take scan_en at SCE"
} else {
  pass scan "scan_en reaches every SCE and [llength $clock_gates] clock gates"
}

set widest 0
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      set inst [$iterm getInst]
      # Antenna loads of the router are buffers that drive no net
      if {[repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$widest > 100} {
  fail scan "a net of the scan_en tree has $widest loads"
} else {
  pass scan "scan_en is a buffer tree of at most $widest loads a net"
}

verdict
