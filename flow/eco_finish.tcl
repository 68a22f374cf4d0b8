source flow/setup.tcl
source flow/grid_vias.tcl

# ECO stage, after routing: antennas, the stage's database, extraction and the report
# Reads the routed database of flow/route_eco.sh (or the unchanged one, when the ECO changed nothing), and
# joins the repair session's figures (ECO_OUT_repair.rpt) and the router's (ECO_OUT_router.rpt) with the timing on
# the new extraction.
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
read_db $build/${out}_routed.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_thread_count [ord::thread_count]
set grid_vias [remove_unenclosed_grid_vias V5 M5 0.011]
check_antennas -report_file $build/${out}_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $build/$out.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$out.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/$out.spef
}

set report [open $build/$out.rpt w]
foreach part {repair router} {
  set file [open $build/${out}_$part.rpt]
  puts -nonewline $report [read $file]
  close $file
}
puts $report "grid vias removed for want of M5 enclosure (V5.M5.EN.1): $grid_vias"
puts $report "after the ECO, extracted"
foreach {corner side label} {slow max setup fast min hold} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s worst %-5s slack %8.1f ps, total %10.1f ps" $corner $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
close $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $build/$out.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $build/$out.rpt
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 >> $build/$out.rpt
report_checks -scenes fast -path_delay min -fields {slew cap fanout} -digits 1 >> $build/$out.rpt
puts [exec cat $build/$out.rpt]
