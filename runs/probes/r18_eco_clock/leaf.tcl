source flow/setup.tcl
read_db $build/route.odb
read_libraries
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
set block [ord::get_db_block]
proc arr {p} { return [get_property [get_pins $p] arrival_max_rise] }
foreach p {clkbuf_2_1_0_clk_core_quadrant_2_regs/Y clkbuf_leaf_10_clk_core_quadrant_2_regs/A clkbuf_leaf_10_clk_core_quadrant_2_regs/Y} {
  puts "pin $p arrival [arr $p] slew [get_property [get_pins $p] slew_max_rise]"
}
foreach n {clkbuf_2_1_0_clk_core_quadrant_2_regs clkbuf_leaf_10_clk_core_quadrant_2_regs} {
  set i [$block findInst $n]
  puts "inst $n [[$i getMaster] getName] at [lmap v [$i getLocation] {expr {$v/1000.0}}]"
}
foreach nn {clknet_2_1_0_clk_core_quadrant_2_regs clknet_leaf_10_clk_core_quadrant_2_regs} {
  set net [$block findNet $nn]
  if {$net eq "NULL"} { puts "no net $nn"; continue }
  set ndr [$net getNonDefaultRule]
  set len 0
  set w [$net getWire]
  puts "net $nn iterms [llength [$net getITerms]] ndr [expr {$ndr eq "NULL" ? "none" : [$ndr getName]}] wire [expr {$w ne "NULL"}] cap [get_property [get_nets $nn] capacitance_max]"
  foreach it [$net getITerms] {
    set in [$it getInst]
    puts "   sink [$in getName] [[$in getMaster] getName] at [lmap v [$in getLocation] {expr {$v/1000.0}}]"
  }
}
# the latest 30 sinks and their leaf nets
set rows {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set a [get_property $pin arrival_max_rise]
  set it [sta::sta_to_db_pin $pin]
  lappend rows [list $a [get_full_name $pin] [[$it getNet] getName]]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach r [lrange $rows 0 40] { puts "late [format %.1f [lindex $r 0]] [lindex $r 1] [lindex $r 2]" }
set leafs {}
foreach r [lrange $rows 0 400] { dict incr leafs [lindex $r 2] }
dict for {k v} $leafs { puts "leafcount $k $v" }
