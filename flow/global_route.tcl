source flow/setup.tcl
source flow/eco_clock_clones.tcl

read_db $build/cts.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $dont_use
pad_cells
set_thread_count [ord::thread_count]

proc slack_lines {} {
  set lines {}
  foreach {corner side label} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-5s worst %-5s slack %8.1f ps, total %10.1f ps" $corner $label \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  return $lines
}

# The overflow is the last figure of the last congestion table that global_route printed.
proc overflow {messages} {
  set tables [regexp -all -inline -line {^Total\s.*/\s*([0-9]+)\s*$} $messages]
  if {![llength $tables]} {
    return ""
  }
  return [lindex $tables end]
}

# global route
# Half of M2 and 40% of M3 are held back for the detailed router, and a quarter of each layer above. With a
# quarter on every layer (r10), M2 and M3 carried 34% and 46% of their resources after global routing and the
# detailed router's first iteration left 34,027 violations, 28,415 of them on M2 and M3, while M4 to M7 carried
# 12 to 28%.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M7 0.25
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build/global_route_congestion.rpt -allow_congestion -verbose
set first_overflow [overflow [utl::teeStringEnd]]
if {$first_overflow eq ""} {
  error "global_route printed no congestion table"
}
estimate_parasitics -global_routing
set at_global_route [slack_lines]

# repair after global route
# Wire loads from the routes replace the placement estimate. Each repair is followed by legalization, and only
# the nets that it touched are routed again.
# Slew is repaired with a 20% margin: on r12 the routed, extracted nets of 36 pins came out at up to 380 ps
# at SS against Liberty's 320 ps, where the global route estimate had met it.
set before [llength [[ord::get_db_block] getInsts]]
utl::teeStringBegin
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion_design.rpt
estimate_parasitics -global_routing

# clock nets with slow sinks
# Clock nets whose sinks see more than 60 ps of slew at SS on the global routes get a stronger driver or
# clones of their driver (flow/eco_clock_clones.tcl), here rather than in the ECO stage, so that the route stage routes them and the
# repairs below see the clock as it will be. On r18e and r18f the ECO stage made these changes after the
# route and timed the changed clock nets without wires (EST-0027), and the whole route that followed gave back
# 61 ps of setup (runs/r18f_block_eco2.rst); r18e's sign-off had found 17 clock pins over the 60 ps limit at
# TT.
global_route -start_incremental
set clock_buffers [clone_slow_clock_drivers 60]
detailed_placement
global_route -end_incremental -congestion_report_file $build/global_route_congestion_clock.rpt
estimate_parasitics -global_routing
set after_clock [slack_lines]
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 40 || [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] < 10} {
  # Setup is repaired here, ahead of the only detailed routing of a dirty pass: on r12 the ECO's router
  # reworked the whole dirty database about three times slower than the first routing iteration. A probe of
  # this repair on r12's global route database took the worst slack from -109.7 to -20.6 ps in ten and a half
  # minutes (400 cells resized, 7 buffers). On r10 it had stalled at -66 ps on gating checks spoiled by the
  # ideal-clock latency fault that r11 fixed. The changes are made inside the incremental bracket, so that
  # every net that they touch is routed again.
  #
  # Both repairs keep a margin for what detailed routing gives back: on r18 setup at SS fell from -57.5 ps
  # after this repair to -116.4 ps after the route stage's extraction (59 ps), and hold at FF from +9.1 to
  # -6.9 ps (16 ps), since the routed clock nets arrive later than this estimate at the latest launch
  # registers (runs/r18_slot_gate_tree.rst). The setup margin of 40 ps is about the give-back of the ECO
  # rounds since (27 and 61 ps). The hold margin stays at 10 ps: with 20 ps (run r20, probe r20h) the repair
  # added 15,016 cells, a delay cell on nearly every scan hop, and on the global routes' parasitics each one
  # set off an incremental global route, so that the repair had not ended after an hour.
  global_route -start_incremental
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 40} {
    repair_timing -setup -setup_margin 40 -repair_tns 100 -max_passes 2 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  }
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/global_route_congestion_timing.rpt
  estimate_parasitics -global_routing
}
set final_overflow [overflow [utl::teeStringEnd]]
if {$final_overflow eq ""} {
  set final_overflow $first_overflow
}
set repair_cells [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
check_placement -verbose
check_supplies
set after_repair [slack_lines]

set report [open $build/global_route.rpt w]
puts $report "global route overflow $first_overflow, after repair $final_overflow"
puts $report "cells added by repair $repair_cells"
puts $report "clock nets relieved by driver clones [llength $clock_buffers] (clones added), clock drivers resized [llength $::clock_drivers_resized]"
puts $report "after the clock nets' repair"
puts $report [join $after_clock \n]
puts $report "at global route"
puts $report [join $at_global_route \n]
puts $report "after repair"
puts $report [join $after_repair \n]
close $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $build/global_route.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $build/global_route.rpt
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 >> $build/global_route.rpt
puts [exec cat $build/global_route.rpt]

write_db $build/global_route.odb
