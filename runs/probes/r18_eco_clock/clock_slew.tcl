source flow/setup.tcl
read_db $build/route.odb
read_libraries
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  set pinname ""
  if {[string match BUF* $m]} { set pinname A } elseif {[string match ICG* $m]} { set pinname CLK } elseif {[string match SDF* $m] || [string match DFF* $m]} { set pinname CLK } elseif {[$inst isBlock]} { set pinname clk }
  if {$pinname eq ""} continue
  set it [$inst findITerm $pinname]
  if {$it eq "NULL" || [$it getNet] eq "NULL" || [[$it getNet] getSigType] ne "CLOCK"} continue
  set p [sta::find_pin "[$inst getName]/$pinname"]
  set s [get_property $p slew_max_rise]
  if {$s > 90} { lappend rows [list $s [$inst getName] $m [[$it getNet] getName] [lmap v [$inst getLocation] {expr {$v/1000.0}}]] }
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clock pins with slew over 90 ps at SS: [llength $rows]"
set nets {}
foreach r $rows { dict lappend nets [lindex $r 3] [format %.0f [lindex $r 0]] }
dict for {n s} $nets {
  set net [$block findNet $n]
  set drv ""
  foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv "[[$it getInst] getName] [lmap v [[$it getInst] getLocation] {expr {$v/1000.0}}]" } }
  puts "net $n sinks_over [llength $s] worst [lindex [lsort -integer -decreasing $s] 0] pins [llength [$net getITerms]] driver $drv"
}
