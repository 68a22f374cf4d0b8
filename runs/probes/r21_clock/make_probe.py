#!/usr/bin/env python3
"""Writes a probe copy of flow/cts.tcl (argument 2) with the r21 clock-tree variants switched by environment
variables, and stops it after the tree, before hold repair. Each replacement must match exactly once."""
import sys

src = open(sys.argv[1]).read()

def sub(old, new):
    global src
    if src.count(old) != 1:
        sys.exit(f"pattern found {src.count(old)} times: {old[:60]!r}")
    src = src.replace(old, new)

# gate master (ICGx4 by default)
sub('set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]',
    'set gate_master [[ord::get_db] findMaster [expr {[info exists ::env(GATE_MASTER)] ? $::env(GATE_MASTER) : "ICGx4_ASAP7_75t_SL"}]]')
# clone size limit (24 by default)
sub('set groups [split_sinks $sinks 24]',
    'set groups [split_sinks $sinks [expr {[info exists ::env(CLONE_LIMIT)] ? $::env(CLONE_LIMIT) : 24}]]')
# trunk buffer master for the quadrant buffers
sub('proc place_buffer {name x y} {\n  set block [ord::get_db_block]\n  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]',
    'proc place_buffer {name x y {master_name BUFx16f_ASAP7_75t_SL}} {\n  set block [ord::get_db_block]\n  set master [[ord::get_db] findMaster $master_name]')
sub('set buffer [place_buffer clk_core_quadrant_buffer_$quadrant $x $y]',
    'set buffer [place_buffer clk_core_quadrant_buffer_$quadrant $x $y [expr {[info exists ::env(QUAD_MASTER)] ? $::env(QUAD_MASTER) : "BUFx16f_ASAP7_75t_SL"}]]')
# CENTRE=0: no centre buffer; the trunk feeds the four arm buffers at the centre
sub('  [$arm findITerm A] connect $centre_net\n',
    '  [$arm findITerm A] connect [expr {[info exists ::env(CENTRE)] && $::env(CENTRE) eq "0" ? [dict get $roots clk_core] : $centre_net}]\n')
sub('set tree_roots [concat [dict values $taps] [list [dict get $roots clk_fabric]]]',
    'if {[info exists ::env(CENTRE)] && $::env(CENTRE) eq "0"} {\n'
    '  odb::dbInst_destroy $centre\n  odb::dbNet_destroy $centre_net\n'
    '  set kept {}\n  foreach entry $placed {\n    if {[lindex $entry 0] ne $centre} {\n      lappend kept $entry\n    }\n  }\n  set placed $kept\n'
    '}\n'
    'set tree_roots [concat [dict values $taps] [list [dict get $roots clk_fabric]]]')
sub('assign_ndr -ndr clock_trunk -net [$centre_net getName]\n',
    'if {![info exists ::env(CENTRE)] || $::env(CENTRE) ne "0"} {\n  assign_ndr -ndr clock_trunk -net [$centre_net getName]\n}\n')
# the arm buffers stay on the trunk
sub('  if {![$iterm isInputSignal] || [$iterm getInst] eq $centre} continue\n',
    '  if {![$iterm isInputSignal] || [$iterm getInst] eq $centre || [string match clk_core_arm_buffer_* [[$iterm getInst] getName]]} continue\n')
# NOQUAD=1: no quadrant buffer; the arm buffer at the centre drives the builder's root net itself
sub('''  [$buffer findITerm A] connect $arm_net
  set tap [odb::dbNet_create $block clk_core_quadrant_$quadrant]
  $tap setSigType CLOCK
  [$buffer findITerm Y] connect $tap
''', '''  if {[info exists ::env(NOQUAD)] && $::env(NOQUAD) eq "1"} {
    odb::dbInst_destroy $buffer
    set kept {}
    foreach entry $placed {
      if {[lindex $entry 0] ne $buffer} {
        lappend kept $entry
      }
    }
    set placed $kept
    set tap $arm_net
    set arm_nets [lrange $arm_nets 0 end-1]
  } else {
    [$buffer findITerm A] connect $arm_net
    set tap [odb::dbNet_create $block clk_core_quadrant_$quadrant]
    $tap setSigType CLOCK
    [$buffer findITerm Y] connect $tap
  }
''')
# SRAM_FLOOR=N: no sram is clocked more than N ps before the latest flop (its lead is cut to meet that)
sub('set lead 40.0\n', '''set lead 40.0
set flop_max [tcl::mathfunc::max {*}[lmap pin [all_registers -clock clk_core -clock_pins -edge_triggered] {arrival $pin slow}]]
set floor [expr {[info exists ::env(SRAM_FLOOR)] ? $flop_max - $::env(SRAM_FLOOR) : -1e9}]
puts [format "latest flop %.1f ps, sram floor %.1f ps" $flop_max $floor]
proc sram_target {inst} {
  set feeder_mean [mean [lmap clock_pin [dict get $::feeders $inst] {arrival $clock_pin slow}]]
  return [expr {max($feeder_mean - $::lead, $::floor)}]
}
''')
sub('    set target [expr {[mean [lmap clock_pin [dict get $feeders $inst] {arrival $clock_pin slow}]] - $lead}]\n',
    '    set target [sram_target $inst]\n')
sub('    set miss [expr {abs([mean [lmap clock_pin [dict get $feeders $inst] {arrival $clock_pin slow}]] - $clock - $lead)}]\n',
    '    set miss [expr {abs([sram_target $inst] - $clock)}]\n')
# the builder's buffer
sub('clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL',
    'set tree_buf [expr {[info exists ::env(TREE_BUF)] ? $::env(TREE_BUF) : "BUFx12_ASAP7_75t_SL"}]\n'
    'clock_tree_synthesis -root_buf $tree_buf -buf_list $tree_buf')
# stop after the tree
sub('write_db $build/cts_tree.odb\n', 'write_db $build/cts_tree.odb\nexit\n')
# the probe's threads
sub('set_thread_count 8', 'set_thread_count 4')
open(sys.argv[2], 'w').write(src)
