# Hold delay cells of a global route database and the pins they drive (probe r20h: the global route stage
# with a hold margin of 20 ps, its hold repair on placement parasitics). Usage: openroad -exit holdcount.tcl
# with DB set to the database.
read_db $::env(DB)
set block [ord::get_db_block]
set n 0; set si 0; set d 0; set other 0
foreach inst [$block getInsts] {
  set m [[$inst getMaster] getName]
  if {![string match HB* $m] && ![string match "hold*" [$inst getName]]} continue
  incr n
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} continue
  foreach it [$out getITerms] {
    if {![$it isInputSignal]} continue
    set p [[$it getMTerm] getName]
    if {$p eq "SI"} {incr si} elseif {$p eq "D"} {incr d} else {incr other}
  }
}
puts "HOLDCOUNT cells $n loads SI $si D $d other $other"
