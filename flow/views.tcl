source flow/setup.tcl
source flow/corner_libraries.tcl

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(FLOW_VIEWS)
file mkdir $views

read_db $build/final.odb

# libraries of one corner
# Each corner is written in a session of its own. With several corners loaded, a fast view takes the slow
# clock-to-output, which hides hold misses at the top.
read_corner_libraries $corner

# parasitics
# The scan shift constraints are written from the typical corner's SPEF, which its own session extracts.
# VIEW_RULES names other extraction rules: the late kit update's views are extracted with its own.
set rules [expr {[info exists ::env(VIEW_RULES)] ? $::env(VIEW_RULES) : "$platform/rcx_patterns.rules"}]
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $views/biau_$corner.spef
}
read_spef $views/biau_$corner.spef
set ::clock_tree_built 1

# scan shift constraints
if {$mode eq "shift"} {
  read_sdc constraints/shift.sdc
  write_sdc -no_timestamp $views/biau_shift.sdc
  exit
}

# timing model
# write_timing_model counts the clock port's driving cell into every arc, so the model is written from the
# functional constraints with set_driving_cell left out. The SPEF is read again after them because a port
# load set after it is timed wrongly until then.
set lines [split [read [open constraints/func.sdc]] \n]
set file [open $build/views_$corner.sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $file
read_sdc $build/views_$corner.sdc
read_spef $views/biau_$corner.spef
write_timing_model -library_name biau_$corner -cell_name biau $views/biau_$corner.lib

# layout, netlist and functional constraints
# These do not depend on the corner and are written with the typical one.
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/biau.lef
  set physical [concat {*}[lmap vt {L SL R} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}] TAPCELL_ASAP7_75t_L]
  write_verilog -remove_cells $physical $views/biau.v
  file copy -force $build/final.gds $views/biau.gds
  read_sdc constraints/func.sdc
  write_sdc -no_timestamp $views/biau_func.sdc
}
