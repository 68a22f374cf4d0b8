source flow/setup.tcl

read_db $::env(PROBE_DB)
read_libraries
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_parasitics
estimate_parasitics -placement

# paths from scan_en at each corner, or a plain line when the port launches none
set scan_en [get_ports scan_en]
foreach {corner side} {slow max fast min} {
  set paths [find_timing_paths -from $scan_en -sort_by_slack -path_delay $side -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "scan_en $corner $side: no path"
    continue
  }
  set path [lindex $paths 0]
  puts [format "scan_en %s %s: worst slack %.1f ps to %s" $corner $side \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
report_checks -from $scan_en -corner slow -path_delay max -format end -group_path_count 5
