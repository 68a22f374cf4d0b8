# The ECO stage's clock relief (flow/eco_clock_clones.tcl) on a routed database: LATE and EARLY are the bounds in
# ps at SS; reports the clones, the rewired nets and the sram delays, legalizes, and reports setup at SS with the
# new nets unwired. DB and SPEF as for gates.tcl; nothing is written. Runs with the flow of commit 6ce2483 (the late-net rule and the sram delay were
# dropped or moved after it).
source flow/setup.tcl
source flow/eco_clock.tcl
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
set c [clone_slow_clock_drivers 60 $::env(LATE)]
puts "CLONES [llength $c] resized [llength $::clock_drivers_resized] rewired [llength $::clock_nets_rewired]"
set d [delay_early_sram_clocks stdout $::env(EARLY)]
puts "SRAM DELAYS [llength $d]"
foreach n $::clock_nets_rewired { set net [$block findNet $n]; set k 0; foreach it [$net getITerms] {if {[$it isInputSignal]} {incr k}}; puts "rewired $n sinks now $k" }
foreach b $c { set i [$block findInst $b]; set o [[$i findITerm Y] getNet]; set k 0; foreach it [$o getITerms] {if {[$it isInputSignal]} {incr k}}; puts "clone $b in [[[$i findITerm A] getNet] getName] out [$o getName] sinks $k" }
detailed_placement
check_placement
puts "setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]"
