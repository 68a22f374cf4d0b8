source flow/setup.tcl

read_db $build/scan.odb
read_libraries
read_constraints
set_parasitics
set_dont_use $dont_use
set_thread_count 8

# timing-driven global placement
# One site of padding on each side of a cell leaves room for the hold buffers that the SRAM inputs and the
# scan paths will need after the tree is built, and for pin access (the detailed placer keeps it, see pad_cells).
# Routability-driven placement widens the cells where the placer's own routing estimate is congested, which
# is the logic band between the macro rows. A lower target density is no cure here: at 0.50 (run r15) the
# placer had to raise it to 0.56, the least that fits, spread the logic evenly over the whole core, and the
# worst slack with ideal clocks after global placement fell from -73.7 (r14) to -231.7 ps.
# CI sets FLOW_PLACE_QUICK=1 and places without the timing-driven and routability-driven passes, which take
# most of the stage's half hour. The failures that CI must see come from reading the constraints and from the
# supply check, and both run the same way.
if {[info exists ::env(FLOW_PLACE_QUICK)] && $::env(FLOW_PLACE_QUICK) eq "1"} {
  global_placement -density 0.65 -pad_left 1 -pad_right 1
} else {
  global_placement -timing_driven -routability_driven -density 0.65 -pad_left 1 -pad_right 1
}
check_supplies

# report
estimate_parasitics -placement
set report [open $build/global_place.rpt w]
puts $report "worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
puts $report "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $report
report_design_area
puts [exec cat $build/global_place.rpt]

write_db $build/global_place.odb
