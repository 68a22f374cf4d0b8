# The ECO stage's sram clock delay (flow/eco_skew.tcl) with a bound of 80 ps on a routed database; reports the
# srams delayed. DB and SPEF as for gates.tcl; nothing is written.
source flow/setup.tcl
source flow/eco_skew.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
read_spef -corner slow $::env(SPEF)
set_propagated_clock [all_clocks]
set d [delay_early_sram_clocks stdout 80]
puts "SRAM DELAYS [llength $d]"
