source flow/setup.tcl
source eco/update.tcl
source flow/grid_vias.tcl

# Late kit update, after routing: antennas, the ECO's database, extraction at the new capacitance and the
# report. Reads the routed database of flow/route_eco.sh (or the unrouted one, when nothing was routed) and
# appends to the report that eco/kit_update.tcl began.
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
read_db $build/${out}_routed.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_thread_count [ord::thread_count]
# The block's ECO stage removes grid vias without enclosure; a start that did not pass through it is mended here.
set grid_vias [remove_unenclosed_grid_vias V5 M5 0.011]
check_antennas -report_file $build/${out}_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $build/$out.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $build/eco.rules
write_spef $build/$out.spef
read_parasitics $build/$out.spef

set report [open $build/$out.rpt a]
set file [open $build/${out}_router.rpt]
puts -nonewline $report [read $file]
close $file
puts $report "grid vias removed for want of M5 enclosure (V5.M5.EN.1): $grid_vias"
puts $report "after the update"
puts $report [join [slack_lines $build/$out.odb $build/$out.spef] \n]
puts $report "banned instances [llength [banned_instances]]"
close $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $build/$out.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $build/$out.rpt
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 >> $build/$out.rpt
puts [exec cat $build/$out.rpt]
