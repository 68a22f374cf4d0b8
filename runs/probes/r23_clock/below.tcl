# For each clock net named in NETS (space-separated), its driver and the latest and earliest register clock pin
# below it at SS, through buffers and clock gates. DB and SPEF as for gates.tcl.
source flow/setup.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
read_spef -corner slow $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
proc arr {name} { set p [get_pins -quiet $name]; if {$p eq ""} {return -1}; set a [get_property $p arrival_max_rise]; if {$a eq ""} {return -1}; return $a }
proc latest_below {net} {
  set best -1; set least 1e9
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[string match BUF* $m] || [string match ICG* $m] || [string match HB* $m]} {
      set o [$inst findITerm [expr {[string match ICG* $m] ? "GCLK" : "Y"}]]
      if {$o ne "NULL" && [$o getNet] ne "NULL"} { lassign [latest_below [$o getNet]] b l; set best [expr {max($best,$b)}]; set least [expr {min($least,$l)}] }
    } else { set a [arr "[$inst getName]/[[$it getMTerm] getName]"]; set best [expr {max($best,$a)}]; set least [expr {min($least,$a)}] }
  }
  return [list $best $least]
}
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "no net $name"; continue }
  set drv ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
  set sinks 0; foreach it [$net getITerms] { if {[$it isInputSignal]} { incr sinks } }
  lassign [latest_below $net] b l
  puts [format "NET %-45s driver %-30s %s out %.1f sinks %d latest below %.1f earliest below %.1f" $name [[$drv getInst] getName] [[[$drv getInst] getMaster] getName] [arr "[[$drv getInst] getName]/Y"] $sinks $b $l]
}
