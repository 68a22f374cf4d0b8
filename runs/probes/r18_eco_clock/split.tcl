source flow/setup.tcl
source flow/eco_clock.tcl
read_db $build/eco_named.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $dont_use
pad_cells
foreach corner {slow fast} { read_spef -corner $corner $build/eco_named.spef }
proc figures {label} {
  set times [lmap pin [all_registers -clock clk_core -clock_pins -edge_triggered] {get_property $pin arrival_max_rise}]
  puts [format "%s: clk_core arrival min %.1f max %.1f, setup %.1f, hold %.1f" $label [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}
figures "routed, SPEF"
set added [split_slow_clock_nets 120]
puts "added [llength $added]"
detailed_placement
figures "after split, SPEF for unchanged nets"
estimate_parasitics -placement
figures "after split, placement estimate for every net"
