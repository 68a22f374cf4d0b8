# The 40 earliest clk_core register clock pins at SS with their net and driver, and each sram's clock pin with
# its slew, net and clock buffer. DB and SPEF as for gates.tcl.
source flow/setup.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
read_spef -corner slow $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set rows {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set a [get_property $pin arrival_max_rise]
  if {![string is double -strict $a]} continue
  set it [sta::sta_to_db_pin $pin]
  set net [$it getNet]
  set drv [$net getFirstOutput]
  lappend rows [list $a [get_full_name $pin] [$net getName] [[$drv getInst] getName] [[[$drv getInst] getMaster] getName]]
}
set rows [lsort -real -index 0 $rows]
puts "earliest"
foreach r [lrange $rows 0 40] { puts [format "%7.1f %-50s %-40s %s %s" {*}$r] }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set p [get_pins [$inst getName]/clk]
  set net [[$inst findITerm clk] getNet]
  set drv [$net getFirstOutput]
  set n 0; foreach it [$net getITerms] { if {[$it isInputSignal]} {incr n} }
  puts [format "SRAM %-45s %7.1f slew %5.1f net %s driver %s %s (%.1f) sinks %d" [$inst getName] [get_property $p arrival_max_rise] [get_property $p slew_max_rise] [$net getName] [[$drv getInst] getName] [[[$drv getInst] getMaster] getName] [get_property [get_pins [[$drv getInst] getName]/A] arrival_max_rise] $n]
}
