# banned cells, every threshold voltage
# The flow's dont-use list already bars them through *xp*, but the update names them so that the ban holds
# whatever becomes of that list.
set banned_cells {NAND4* NOR4* AOI*xp33* OAI*xp33*}

# capacitance
set capacitance_layers {M1 M2 M3 M4}
set capacitance_factor 1.1

# replacements
# Each banned cell gives way to the cells listed, in its own threshold voltage. A pin of a new cell takes the
# net of the banned cell's pin that is named, or the new net n between the two cells. OAI321 and OAI322 tie
# B3 of their OA cell to B2.
set replacements {
  NAND4xp25  {AND2x2 {A C B D Y n} NAND3x1 {A A B B C n Y Y}}
  NAND4xp75  {AND2x2 {A C B D Y n} NAND3x1 {A A B B C n Y Y}}
  NOR4xp25   {OR2x2 {A C B D Y n} NOR3x1 {A A B B C n Y Y}}
  NOR4xp75   {OR2x2 {A C B D Y n} NOR3x1 {A A B B C n Y Y}}
  AOI21xp33  {AOI21x1 {A1 A1 A2 A2 B B Y Y}}
  AOI22xp33  {AOI22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}
  AOI31xp33  {AO31x2 {A1 A1 A2 A2 A3 A3 B B Y n} INVx1 {A n Y Y}}
  AOI32xp33  {AO32x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 Y n} INVx1 {A n Y Y}}
  AOI33xp33  {AO33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y n} INVx1 {A n Y Y}}
  AOI222xp33 {AO222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2 Y n} INVx1 {A n Y Y}}
  AOI311xp33 {AND3x1 {A A1 B A2 C A3 Y n} NOR3x1 {A n B B C C Y Y}}
  AOI321xp33 {AND3x1 {A A1 B A2 C A3 Y n} AOI211x1 {A1 B1 A2 B2 B n C C Y Y}}
  AOI331xp33 {AO331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C C1 Y n} INVx1 {A n Y Y}}
  AOI332xp33 {AO332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y n} INVx1 {A n Y Y}}
  AOI333xp33 {AO333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y n} INVx1 {A n Y Y}}
  OAI21xp33  {OAI21x1 {A1 A1 A2 A2 B B Y Y}}
  OAI22xp33  {OAI22x1 {A1 A1 A2 A2 B1 B1 B2 B2 Y Y}}
  OAI31xp33  {OA31x2 {A1 A1 A2 A2 A3 A3 B1 B Y n} INVx1 {A n Y Y}}
  OAI32xp33  {OR3x1 {A A1 B A2 C A3 Y n} OAI21x1 {A1 B1 A2 B2 B n Y Y}}
  OAI33xp33  {OA33x2 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 Y n} INVx1 {A n Y Y}}
  OAI222xp33 {OA222x2 {A1 A1 A2 A2 B1 B1 B2 B2 C1 C1 C2 C2 Y n} INVx1 {A n Y Y}}
  OAI311xp33 {OR3x1 {A A1 B A2 C A3 Y n} NAND3x1 {A n B B1 C C1 Y Y}}
  OAI321xp33 {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C Y n} INVx1 {A n Y Y}}
  OAI322xp33 {OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B2 C1 C1 C2 C2 Y n} INVx1 {A n Y Y}}
  OAI331xp33 {OA331x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 Y n} INVx1 {A n Y Y}}
  OAI332xp33 {OA332x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 Y n} INVx1 {A n Y Y}}
  OAI333xp33 {OA333x1 {A1 A1 A2 A2 A3 A3 B1 B1 B2 B2 B3 B3 C1 C1 C2 C2 C3 C3 Y n} INVx1 {A n Y Y}}
}

# procedures shared by the update's sessions (eco/kit_update.tcl, eco/kit_finish.tcl)
proc read_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_lines {db spef} {
  set lines {}
  foreach {corner side label} {slow max setup slow min hold fast min hold} {
    set scene [sta::find_scene $corner]
    lappend lines [format "func  %-5s worst %-5s slack %8.1f ps, total %10.1f ps" $corner $label \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  set shift [exec env SHIFT_DB=$db SHIFT_SPEF=$spef openroad -no_init -no_splash -exit -threads 4 eco/shift_timing.tcl 2>@1]
  set shift_lines [lsearch -all -inline -regexp [split $shift \n] {^shift }]
  if {[llength $shift_lines] != 3} {
    error "the shift mode session gave no slack:\n$shift"
  }
  return [concat $lines $shift_lines]
}

proc banned_instances {} {
  global banned_cells
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach pattern $banned_cells {
      if {[string match $pattern $master]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

