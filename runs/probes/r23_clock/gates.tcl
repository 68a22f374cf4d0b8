# clk_core clock gates by their latest flop at SS: gate CLK and GCLK arrivals, the half perimeter of the box of
# the flops below the gate (through buffers) and their count. DB is the database; SPEF, when given, replaces the
# placement estimate. Run from the project root: DB=... FLOW_BUILD=... openroad -exit runs/probes/r23_clock/gates.tcl
source flow/setup.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
if {[info exists ::env(SPEF)]} { read_spef -corner slow $::env(SPEF) } else { set_wire_rc -clock -layer M5; estimate_parasitics -placement }
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
proc arr {name} { set p [get_pins -quiet $name]; if {$p eq ""} {return -1}; set a [get_property $p arrival_max_rise]; if {$a eq ""} {return -1}; return $a }
# every flop reached below a gate through buffers
proc sinks_below {net} {
  set out {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    set m [[$inst getMaster] getName]
    if {[string match BUF* $m] || [string match CLKBUF* $m] || [string match HB* $m]} {
      set o [$inst findITerm Y]
      if {$o ne "NULL" && [$o getNet] ne "NULL"} { lappend out {*}[sinks_below [$o getNet]] }
    } else { lappend out $it }
  }
  return $out
}
set rows {}
foreach g [$block getInsts] {
  if {![string match ICG* [[$g getMaster] getName]]} continue
  set n [[$g findITerm GCLK] getNet]
  if {$n eq "NULL"} continue
  set s [sinks_below $n]
  if {![llength $s]} continue
  set xs {}; set ys {}; set mx 0
  foreach it $s { lassign [$it getAvgXY] f x y; lappend xs $x; lappend ys $y
    set a [arr "[[$it getInst] getName]/[[$it getMTerm] getName]"]; if {$a > $mx} {set mx $a} }
  set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  set gc [arr "[$g getName]/CLK"]; set go [arr "[$g getName]/GCLK"]
  lappend rows [list $mx $gc $go $hp [llength $s] [$g getName]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "gates by latest sink: latest gateCLK gateGCLK sinkHPWL(um) sinks name"
foreach r [lrange $rows 0 39] { puts [format "%7.1f %7.1f %7.1f %7.1f %4d %s" {*}$r] }
set hps [lmap r $rows {lindex $r 3}]
set n50 0; set n100 0
foreach h $hps { if {$h>50} {incr n50}; if {$h>100} {incr n100} }
puts "gates [llength $rows]; sink HPWL over 50 um: $n50, over 100 um: $n100"
