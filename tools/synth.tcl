# ============================================================================
# synth.tcl : gatesyn script for the flat frag_reasm netlist
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
# Words name=value, then the RTL files in compile order
set settings [dict create \
    out      build/synth \
    contexts 50 \
    threads  8 \
    sdc      constraints/func.sdc \
    kit      build/kit \
    stages   1]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> name value]} {
        if {![dict exists $settings $name]} { error "synth.tcl: unknown setting $name" }
        dict set settings $name $value
    } else {
        lappend sources $word
    }
}
if {![llength $sources]} { error "synth.tcl: no RTL files given" }
foreach {name value} $settings { set $name $value }
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set pdk       $::env(PDK_ROOT)/sky130A/libs.ref
set cell_lib  $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set tech_lef  $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef
set cell_lef  $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set sram_lib  $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set sram_lef  $kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef

set_thread_count $threads

# The first library sets the units, so the SRAM's comes last.
read_liberty $cell_lib
read_liberty $sram_lib
read_lef $tech_lef $cell_lef $sram_lef

# Scan flops are swapped in at layout from plain ones.
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and equal or constant ones stay,
# so that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

read_rtl -top frag_reasm -parameter CONTEXTS=$contexts {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates of the RTL stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "synth.tcl: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
if {$stages} {
    synthesize -stages $out/stages
} else {
    synthesize
}

write_netlist -flat $out/frag_reasm.v
file copy -force $sdc $out/frag_reasm.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                                  > $out/synth_results.txt
report_estimate -path_count 4                   > $out/synth_estimate.txt
report_checks -path_count 10                    > $out/synth_paths.txt
report_checks -path_count 200 -format end       > $out/synth_endpoints.txt
report_check_types                              > $out/synth_electrical.txt
report_cell_usage -flat                         > $out/synth_cells.txt

# Cells by kind: logic excludes buffers and ties, as the size check counts.
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set area 0.0
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
        continue
    }
    if {[string match sky130_fd_sc_hd__conb_* $master]} {
        dict incr counts ties
        continue
    }
    dict incr counts logic_cells
    if {[get_property $cell is_macro]} {
        dict incr counts macros
    } elseif {[string match sky130_fd_sc_hd__*dlclkp_* $master]} {
        dict incr counts clock_gates
    } elseif {[regexp {^sky130_fd_sc_hd__(s|e|se)?df} $master]} {
        dict incr counts flops
    }
}

set report [open $out/frag_reasm.counts.txt w]
puts $report [format "%-16s %s" contexts $contexts]
dict for {name value} $counts {
    puts $report [format "%-16s %d" $name $value]
}
puts $report [format "%-16s %.1f" area_um2 $area]
puts $report [format "%-16s %.3f" slack_ideal_ns [worst_slack -max]]
close $report
