# The driver clones (flow/eco_clock_clones.tcl) and the sram delay with a bound of 80 ps on a routed database;
# reports each clone, its master, input and output nets and sinks. DB and SPEF as for gates.tcl; nothing is
# written. The sram delay was then in flow/eco_clock_clones.tcl and bounded by the latest register alone.
source flow/setup.tcl
source flow/eco_clock_clones.tcl
source flow/eco_skew.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
read_spef -corner slow $::env(SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
global_route -start_incremental
set c [clone_slow_clock_drivers 60]
puts "CLONES [llength $c] resized [llength $::clock_drivers_resized] rewired [llength $::clock_nets_rewired]"
foreach b $c { set i [$block findInst $b]; set o [[$i findITerm Y] getNet]; set k 0; foreach it [$o getITerms] {if {[$it isInputSignal]} {incr k}}; puts "clone $b [[$i getMaster] getName] in [[[$i findITerm A] getNet] getName] out [$o getName] [$o getSigType] sinks $k" }
set d [delay_early_sram_clocks stdout 80]
detailed_placement
puts "setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]"
