source flow/setup.tcl
source eco/update.tcl
source flow/grid_vias.tcl

# Late kit update, after routing: antennas, the ECO's database, extraction at the new capacitance and the
# report. Reads the routed database of flow/route_eco.sh (or the unrouted one, when nothing was routed) and
# appends to the report that eco/kit_update.tcl began.
read_db $build/eco_routed.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_thread_count [ord::thread_count]
# The block's ECO stage removes grid vias without enclosure; a start that did not pass through it is mended here.
set grid_vias [remove_unenclosed_grid_vias V5 M5 0.011]
check_antennas -report_file $build/eco_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $build/eco.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $build/eco.rules
write_spef $build/eco.spef
read_parasitics $build/eco.spef

set report [open $build/eco.rpt a]
set file [open $build/eco_router.rpt]
puts -nonewline $report [read $file]
close $file
puts $report "grid vias removed for want of M5 enclosure (V5.M5.EN.1): $grid_vias"
puts $report "after the update"
puts $report [join [slack_lines $build/eco.odb $build/eco.spef] \n]
puts $report "banned instances [llength [banned_instances]]"
close $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $build/eco.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $build/eco.rpt
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 >> $build/eco.rpt
puts [exec cat $build/eco.rpt]
