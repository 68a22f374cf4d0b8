source tests/cases/final_case.tcl

# logic cells to SLVT until they are 30% of the standard cells
# Cells on clock nets keep their threshold voltage, so the clock figures stay as they were.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL)} [$master getName]]} continue
  lappend cells $inst
}
set wanted [expr {int(ceil(0.30 * [llength $cells]))}]
set slvt [llength [lsearch -all [lmap inst $cells {[$inst getMaster] getName}] *_ASAP7_75t_SL]]
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} continue
  set swap [[ord::get_db] findMaster [string range $name 0 end-1]SL]
  if {$swap eq "NULL"} continue
  $inst swapMaster $swap
  incr slvt
}
puts "SLVT cells $slvt of [llength $cells]"

run_check slvt_share_pct
