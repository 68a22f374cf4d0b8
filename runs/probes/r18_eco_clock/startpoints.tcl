source flow/setup.tcl
read_db $build/route.odb
read_libraries
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} { read_spef -corner $corner $build/route.spef }
set scene [sta::find_scene slow]
# violating endpoints grouped by startpoint
set starts {}
set n 0
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
  incr n
  set sp [get_full_name [get_property $path startpoint]]
  set ep [get_full_name [get_property $path endpoint]]
  dict lappend starts $sp [format %.1f [get_property $path slack]]
}
puts "violating paths $n"
foreach sp [dict keys $starts] {
  set sl [dict get $starts $sp]
  puts [format "start %-60s endpoints %4d worst %s" $sp [llength $sl] [lindex [lsort -real $sl] 0]]
}
