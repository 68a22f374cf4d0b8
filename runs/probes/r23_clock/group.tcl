# The clock arrivals at SS below the gates named in GATES (comma-separated, as the database spells them), with
# the place of each buffer and flop. DB and SPEF as for gates.tcl.
source flow/setup.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
if {[info exists ::env(SPEF)]} { read_spef -corner slow $::env(SPEF) } else { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
proc arr {name} { set p [get_pins -quiet $name]; if {$p eq ""} {return -1}; return [get_property $p arrival_max_rise] }
proc walk {net depth} {
  foreach it [$net getITerms] {
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    lassign [$it getAvgXY] f x y
    if {[$it isOutputSignal]} continue
    set a [arr "[$inst getName]/[[$it getMTerm] getName]"]
    puts [format "%s%-45s %-22s %7.1f @ %6.1f %6.1f" [string repeat "  " $depth] [$inst getName] $m $a [expr {$x/1000.0}] [expr {$y/1000.0}]]
    if {[string match BUF* $m]} { walk [[$inst findITerm Y] getNet] [expr {$depth+1}] }
  }
}
foreach g [split $::env(GATES) ","] {
  set gate [$block findInst $g]
  lassign [$gate getLocation] x y
  puts "gate $g @ [expr {$x/1000.0}] [expr {$y/1000.0}] CLK [arr $g/CLK] GCLK [arr $g/GCLK] net [[[$gate findITerm GCLK] getNet] getName]"
  walk [[$gate findITerm GCLK] getNet] 1
}
