# prints the [power] sources of signoff/biau.toml from the grid database
# The chip's bumps stand every 50 um for each rail, VDD and VSS on alternate M9 straps, with the VSS bumps a
# half pitch higher than the VDD ones. Each bump feeds the strap under its centre.
source flow/setup.tcl

read_db $build/grid.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {net offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]]
    }
  }
  set straps [lsort -real -index 0 $straps]
  if {[llength $straps] < 2} {
    error "$net has [llength $straps] M9 straps"
  }
  set points {}
  foreach strap [lmap {even odd} $straps {set even}] {
    lassign $strap x low high
    for {set y $offset} {$y < $high} {set y [expr {$y + 50.0}]} {
      if {$y > $low} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
