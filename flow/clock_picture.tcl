# clock tree picture: openroad -exit flow/clock_picture.tcl with FLOW_BUILD (final.odb, final.spef), PICTURE_OUT
# and optionally PICTURE_SPEF set. Every clk_core register clock pin and clock buffer is drawn at its place,
# coloured by its late arrival at SS (as flow/check_final.tcl measures it), macros dark.
source flow/setup.tcl
source flow/corner_libraries.tcl
read_db $build/final.odb
read_corner_libraries slow
set spef [expr {[info exists ::env(PICTURE_SPEF)] ? $::env(PICTURE_SPEF) : "$build/final.spef"}]
if {![file exists $spef]} {
  error "no $spef: the picture needs the routed database's parasitics"
}
read_spef $spef
set clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set port [get_property [sta::find_pin clk_core] arrival_max_rise]
set out [open $::env(PICTURE_OUT).txt w]
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
proc centre {inst} {
  global units
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
}
set sinks 0
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  puts $out "sink [expr {$value - $port}] [join [centre $inst]] [expr {[$inst isBlock] ? 1 : 0}]"
  incr sinks
}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|ICG)} $master]} continue
  set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} continue
  puts $out "buffer [expr {$value - $port}] [join [centre $inst]]"
}
close $out
puts "clock picture: $sinks sinks"
exec python3 [file dirname [info script]]/clock_picture.py $::env(PICTURE_OUT).txt $::env(PICTURE_OUT)
