source flow/setup.tcl
source flow/corner_libraries.tcl

# One point of the update's timing table: a database with its parasitics, one corner, one mode.
# POINT_DB, POINT_SPEF, POINT_CORNER (slow, typical or fast) and POINT_MODE (func or shift) name it. Every
# figure is printed on a line of its own, and eco/timing_table.py takes a session without all of them for
# a failure.
set corner $::env(POINT_CORNER)
set mode $::env(POINT_MODE)
read_db $::env(POINT_DB)
read_corner_libraries $corner
read_spef $::env(POINT_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

foreach {side label} {max setup min hold} {
  puts [format "point %s %s %s worst %.1f total %.1f" $mode $corner $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}

# insertion delay and skew in the functional mode, as flow/check_final.tcl measures them: late arrivals from
# the clock port to every register clock pin, the SRAM macros' among them
if {$mode eq "func"} {
  foreach clock {clk_core clk_fabric} {
    set source [get_property [sta::find_pin $clock] arrival_max_rise]
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        error "[get_full_name $pin] has no arrival of $clock"
      }
      lappend times [expr {$value - $source}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "clock %s %s insertion %.1f skew %.1f sinks %d" $clock $corner $high [expr {$high - $low}] [llength $times]]
  }
}
puts "point $mode $corner done"
