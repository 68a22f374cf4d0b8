# The H's arms, one buffer each
# The tree stage gives the H one net: the centre buffer drives all four arms, and the router joins them as one
# Steiner tree. On r18e at SS that net carried 73.8 fF, the quadrant buffers saw their clock with 136 to 177
# ps of slew, 150 to 167 ps after the port, and the H alone took 200.8 ps of the 350 ps insertion budget.
# Each arm gets a BUFx16f of its own beside the centre buffer, which then drives only the four arm buffers, and
# each arm becomes a point-to-point net on the trunk's rule. The new nets have no wires until they are routed
# again, so each gets its wire capacitance as a load from its length (0.2 fF/um, the rule's width on M6 and
# M7), in place of the zero wire that STA would otherwise assume. A block whose centre net drives anything but
# the four quadrant buffers is left alone. Returns the buffers added.
proc split_h_arms {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set centre [$block findInst clk_core_centre_buffer]
  if {$centre eq "NULL"} {
    return {}
  }
  set centre_net [[$centre findITerm Y] getNet]
  set loads [lmap iterm [$centre_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set quadrants [lmap iterm $loads {
    if {![string match clk_core_quadrant_buffer_* [[$iterm getInst] getName]]} continue
    set iterm
  }]
  if {[llength $loads] != 4 || [llength $quadrants] != 4} {
    return {}
  }
  set rule [$centre_net getNonDefaultRule]
  set master [$centre getMaster]
  lassign [$centre getLocation] cx cy
  set added {}
  foreach iterm $quadrants {
    set quadrant [$iterm getInst]
    set index [string range [$quadrant getName] [string length clk_core_quadrant_buffer_] end]
    lassign [$quadrant getLocation] qx qy
    # beside the centre buffer, one cell width towards its quadrant's side and one row up or down
    set x [expr {$cx + ($qx > $cx ? 1 : -1) * [$master getWidth]}]
    set y [expr {$cy + ($qy > $cy ? 1 : -1) * [$master getHeight]}]
    set buffer [odb::dbInst_create $block $master clk_core_arm_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_core_arm_$index]
    $net setSigType CLOCK
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $centre_net
    lappend added clk_core_arm_buffer_$index
    set length [expr {(abs($qx - $x) + abs($qy - $y)) / double($dbu)}]
    set_load [expr {0.2 * $length}] [get_nets clk_core_arm_$index]
    puts [format "H arm %s: buffer at (%.1f, %.1f) um, %.1f um to %s" $index [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $length [$quadrant getName]]
  }
  set_load 2.0 [get_nets [$centre_net getName]]
  return $added
}
