# The capture clock path at SS, expanded, to each pin named in PINS (comma-separated, as the database spells them).
# DB is the database and SPEF its parasitics.
source flow/setup.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
read_spef -corner slow $::env(SPEF)
set_propagated_clock [all_clocks]
foreach p [split $::env(PINS) ","] {
  report_checks -scenes slow -path_delay max -to [get_pins $p] -format full_clock_expanded -fields {cap fanout slew} -digits 1
}
