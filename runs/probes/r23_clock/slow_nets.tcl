# clk_core clock nets by the worst slew at their sinks at SS, as flow/eco_clock_clones.tcl measures it (nets
# with a non-default rule or fewer than four sinks, and drivers other than BUF* and ICG*, left out), with the
# latest sink arrival below each. Lists the nets over SLEW_FLOOR ps (default 45). DB and SPEF as for gates.tcl.
source flow/setup.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
read_spef -corner slow $::env(SPEF)
set_propagated_clock [all_clocks]
set floor [expr {[info exists ::env(SLEW_FLOOR)] ? $::env(SLEW_FLOOR) : 45.0}]
set block [ord::get_db_block]
set port [get_property [sta::find_pin clk_core] arrival_max_rise]
set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] < 4} continue
  set master [[$driver getInst] getMaster]
  if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} continue
  set worst 0.0
  set latest 0.0
  foreach iterm $sinks {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set latest [expr {max($latest, $arrival - $port)}]
    }
  }
  if {$worst > $floor} {
    lappend rows [list $worst $latest [llength $sinks] [$master getName] [$net getName]]
  }
}
puts [format "%d clock nets over %.1f ps of sink slew at SS" [llength $rows] $floor]
puts "slew    latest-sink  sinks  driver master            net"
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row worst latest count master name
  puts [format "%6.1f  %8.1f  %5d  %-24s %s" $worst $latest $count $master $name]
}
