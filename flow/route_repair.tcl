# ============================================================================
# route_repair.tcl : clock tree trim and slew and load repair on the
#                    extracted routed wires
# ============================================================================

# Repair before routing works on estimated wires, and left 134 pins over the
# 0.5 ns slew limit at the slow corner once extracted (run R23), mostly hold
# buffers that drive output ports. This round takes delay cells off the
# latest clock paths and repairs slew and load, both on the extracted
# wires, and routes again only the nets that it changed. Later rounds
# repair what the new buffers of the round before left once routed.

# The flow sources this file inside a procedure, so the values that the
# procedures below share are declared global.
global block pads_above below_pad trim_above trim_margin
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Delay cells on the latest clock paths
# ----------------------------------------------------------------------------
# The tree is balanced on estimated wires before routing. Once extracted,
# the latest clock pins of run R29 sat behind delay cells that the balance
# had put where the estimate found their leaves early: 0.47 ns of them on
# the latest path, whose insertion was 4.007 ns at the slow corner. A delay
# cell whose clock pins below arrive later than trim_above at the slow
# corner, without derating, is taken out, where every clock pin below stays
# no earlier than the earliest of the tree, and the registers and clock
# gates below keep trim_margin of setup and hold slack beyond its delay.
set trim_above  3.90
set trim_margin 0.05

proc pin_name {iterm} {
  string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Walk of the tree from the clock port: for every clock pin of a register or
# SRAM, the delay cells above it; for every delay cell, the registers and
# clock gates below it.
proc walk_clock {net pads} {
  global pads_above below_pad
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} {
      set pin [pin_name $iterm]
      dict set pads_above $pin $pads
      foreach pad $pads {
        dict lappend below_pad $pad $pin
      }
      continue
    }
    set inner $pads
    if {[string match clk_pad_* [$inst getName]]} {
      lappend inner $inst
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      foreach pad $pads {
        dict lappend below_pad $pad [string map {\\ ""} [$inst getName]]/GCLK
      }
    }
    foreach out [$inst getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
        walk_clock [$out getNet] $inner
      }
    }
  }
}

proc trim_clock {} {
  global block pads_above below_pad trim_above trim_margin
  set pads_above [dict create]
  set below_pad  [dict create]
  walk_clock [[$block findBTerm clk] getNet] {}

  # Arrivals and delays at the slow corner without derating, then the slacks
  # with the constraints read again.
  unset_timing_derate
  set arrival [dict create]
  dict for {pin pads} $pads_above {
    dict set arrival $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  set earliest [tcl::mathfunc::min {*}[dict values $arrival]]
  set latest   [tcl::mathfunc::max {*}[dict values $arrival]]
  set delay [dict create]
  dict for {pad pins} $below_pad {
    set name [$pad getName]
    dict set delay $pad [expr {[get_property [get_pins $name/X] arrival_max_rise] -
                               [get_property [get_pins $name/A] arrival_max_rise]}]
  }
  set ::clock_tree_built 1
  source $::env(LAYOUT_SDC)

  # Delay of a delay cell at the fast corner, from the delay calculation
  proc fast_delay {pad} {
    sta::redirect_string_begin
    report_dcalc -from [get_pins [$pad getName]/A] -to [get_pins [$pad getName]/X] -corner fast -max -digits 4
    set report [sta::redirect_string_end]
    set delays [regexp -all -inline -line {^Delay = ([0-9.]+)$} $report]
    if {![llength $delays]} {
      utl::error FLW 964 "No delay of [$pad getName] at the fast corner."
    }
    tcl::mathfunc::max {*}[lmap {line value} $delays {set value}]
  }

  # Worst slack at one corner of the paths into the registers and gates below
  # a delay cell (setup) and out of them (hold)
  proc worst_slack {delay pins corner} {
    if {![llength $pins]} {
      return 1e30
    }
    set option [expr {$delay eq "max" ? "-to" : "-through"}]
    set paths [find_timing_paths -path_delay $delay $option $pins -corner $corner -group_path_count 1]
    if {![llength $paths]} {
      return 1e30
    }
    get_property [lindex $paths 0] slack
  }

  proc margins {pad} {
    global below_pad
    set data    {}
    set outputs {}
    foreach pin [dict get $below_pad $pad] {
      set cell [get_cells -of_objects [get_pins $pin]]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $input lib_pin_name] ni {CLK clk0 clk1}} {
          lappend data $input
        }
      }
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output lib_pin_name] ne "GCLK"} {
          lappend outputs $output
        }
      }
    }
    set result {}
    foreach corner {slow fast} {
      lappend result [worst_slack max $data $corner] [worst_slack min $outputs $corner]
    }
    return $result
  }

  set trimmed {}
  set stuck   [dict create]
  set removed [dict create]
  dict for {pin value} $arrival {
    dict set removed $pin {0.0 0.0}
  }
  while {1} {
    set top ""
    set top_arrival -1e30
    dict for {pin value} $arrival {
      if {$value > $top_arrival && ![dict exists $stuck $pin]} {
        set top $pin
        set top_arrival $value
      }
    }
    if {$top eq "" || $top_arrival <= $trim_above} {
      break
    }
    set chosen ""
    foreach pad [lreverse [dict get $pads_above $top]] {
      if {$pad in $trimmed} {
        continue
      }
      # Clock pins below that lost delay cells already lose this one too.
      set cut      [dict get $delay $pad]
      set fast_cut [fast_delay $pad]
      set low      1e30
      set cut_slow $cut
      set cut_fast $fast_cut
      foreach pin [dict get $below_pad $pad] {
        if {[dict exists $arrival $pin]} {
          set low [expr {min($low, [dict get $arrival $pin])}]
          lassign [dict get $removed $pin] slow fast
          set cut_slow [expr {max($cut_slow, $cut + $slow)}]
          set cut_fast [expr {max($cut_fast, $fast_cut + $fast)}]
        }
      }
      if {$low - $cut < $earliest} {
        continue
      }
      lassign [margins $pad] setup_slow hold_slow setup_fast hold_fast
      if {min($setup_slow, $hold_slow) >= $cut_slow + $trim_margin &&
          min($setup_fast, $hold_fast) >= $cut_fast + $trim_margin} {
        set chosen $pad
        break
      }
    }
    if {$chosen eq ""} {
      dict set stuck $top 1
      continue
    }
    lappend trimmed $chosen
    foreach pin [dict get $below_pad $chosen] {
      if {[dict exists $arrival $pin]} {
        dict set arrival $pin [expr {[dict get $arrival $pin] - $cut}]
        lassign [dict get $removed $pin] slow fast
        dict set removed $pin [list [expr {$slow + $cut}] [expr {$fast + $fast_cut}]]
      }
    }
  }

  # Each delay cell taken out hands its loads to the net that fed it, which is
  # then routed again.
  set trim_nets [dict create]
  foreach pad $trimmed {
    set in  [[$pad findITerm A] getNet]
    set out [[$pad findITerm X] getNet]
    set kept_in [$in isDoNotTouch]
    $pad setDoNotTouch 0
    $in  setDoNotTouch 0
    $out setDoNotTouch 0
    foreach iterm [$out getITerms] {
      set load [$iterm getInst]
      if {$load ne $pad} {
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in
        $load setDoNotTouch $kept
      }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out
    $in setDoNotTouch $kept_in
    dict set trim_nets [$in getName] $in
  }
  set after_latest -1e30
  dict for {pin value} $arrival {
    set after_latest [expr {max($after_latest, $value)}]
  }
  utl::info FLW 963 [format "Delay cells taken out of the clock tree: %d; clock pins %.3f to %.3f ns at the slow\
    corner before, latest %.3f ns estimated after, %d pins over %.2f ns kept by their margins." \
    [llength $trimmed] $earliest $latest $after_latest [dict size $stuck] $trim_above]

  return $trim_nets
}

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------
# The slow corner is extracted with the kit's maximum RC rules and the fast
# corner with its minimum ones, as sign-off times them. The router's timer
# sees an extraction only once it has been written and read back as SPEF;
# run R29 extracted without that, so its repair worked on estimated wires
# and left two enables of scoreboard clock gates at 0.507 and 0.559 ns.
source [file join [file dirname [info script]] via_resistance.tcl]

proc extract_corners {} {
  via_resistances
  set rc_rules [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A]
  foreach {corner rules} [list slow $rc_rules.max.calibre fast $rc_rules.min.calibre] {
    set spef $::env(OBJECTS_DIR)/route_repair_$corner.spef
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef -corner $corner $spef
    file delete $spef
  }
}

# ----------------------------------------------------------------------------
# Scan chain tails on spare flops
# ----------------------------------------------------------------------------
# Repair leaves the spare flops alone, and with them the nets by which they
# drive a port, so a spare flop that ends a chain gets a buffer to its
# scan_out pin in the first round. On run R32a the spare flop at the tail
# of chain 0 drove scan_out[0] over 147 fF of wire at 2.04 ns of slew at the
# slow corner. Placement and global routing stay as they were, since a
# buffer added before them moved every later stage (runs R32g and R32h).
proc buffer_spare_tails {} {
  global block
  set tails 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![string match scan_out* [$bterm getName]] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match spare_* [[$driver getInst] getName]]} {
      continue
    }
    incr tails
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_tail_buf_$tails]
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_tail_net_$tails]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  if {$tails} {
    global_connect
  }
  utl::info FLW 935 "$tails scan chain tails on spare flops buffered to their scan_out pins."
}

# One round: extraction, the clock tree trim in the first round only, repair,
# legalization of the new and resized cells alone, and routing of the nets
# that changed. Returns the count of those nets.
proc repair_round {round} {
  global block
  extract_corners
  set before [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
  }

  global_route -start_incremental
  set trim_nets [expr {$round == 1 ? [trim_clock] : [dict create]}]
  if {$round == 1} {
    buffer_spare_tails
  }
  # The repair's new buffers stand on estimated wires until they are
  # routed. With the weakest buffers allowed, the rounds of run R30 grew
  # chains of up to six buffers on the nets to the east outputs, each
  # round's one-drive buffers over the limit in the next, and the outputs
  # lost 2.2 ns against the next stepping's budget, so those buffers are
  # kept out of the repair. With the vias' resistance this extraction still
  # reads about 5 % under sign-off's (0.489 against 0.515 ns on one clock
  # net of run R30), so the repair keeps a margin of 10 %.
  set weak [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__clkbuf_1}]
  set_dont_use $weak
  repair_design -slew_margin 10 -cap_margin 10
  unset_dont_use $weak

  # Cells that stand as they stood are locked while the others are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets of new, resized or moved cells and of the trimmed tree
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box  [$inst getBBox]
    set now  [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $trim_nets {
    dict set touched $name $net
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 961 "Routed repair round $round changed [dict size $touched] nets."

  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  return [dict size $touched]
}

# The buffers of one round are sized on estimated wires, and some of them
# came out over the limit once routed (two of 185 nets of the second round of
# run R30 at 0.53 and 0.63 ns), so rounds go on while they change nets, at
# most repair_rounds of them.
set repair_rounds 4
set round 1
while {[repair_round $round] && $round < $repair_rounds} {
  incr round
}
