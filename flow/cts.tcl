source flow/setup.tcl

read_db $build/scan_chains.odb
read_libraries
read_constraints
set_parasitics
set_dont_use $dont_use
pad_cells
set_thread_count 8

set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]

# clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while M5 has 19, so the tree would get short buffer spans.
set_wire_rc -clock -layer M5

# sram clock pins off the tree
# The tree builder puts macros on a tree of their own. Their clock pins are taken off before it runs and
# hung on the register tree after, ahead of the flops that feed them.
foreach inst $srams {
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "clk_core"} {
    error "[$inst getName] is clocked by [[$pin getNet] getName], not clk_core"
  }
  $pin disconnect
}

# clock gate clones
# The scan stage splits each gate into clones of at most 24 flops before placement, in name order, so that a
# clone's flops are neighbouring bits of one register wherever placement then puts them: some clones' flops
# lie 85 to 115 um apart, often in two clusters, and the one buffer that drives such a group clocks them last
# in the routed tree. Here every gate whose flops spread over more than 80 um (half perimeter of their box), or
# that drives more than 24, is split again by location: each split halves the group along its longer side,
# until every part lies within 80 um or has 3 flops or fewer. The gate keeps the first part and moves to its
# centre; each other part gets a clone at its centre. Each clone adds a sink to the tree above the gates,
# which grows slower with them (about 30 ps on routed wires for 195 more clones), so only the widest groups
# are split. A gate with a whole tree below it sees its clock about 250 ps before the flops that launch its
# enable, and the enable path loses that much of the cycle, hence clones rather than a buffer tree below one
# gate.
proc spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

proc split_sinks {sinks limit spread_limit} {
  if {[llength $sinks] <= $limit && ([llength $sinks] <= 3 || [spread $sinks] <= $spread_limit)} {
    return [list $sinks]
  }
  set points [lmap iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $spread_limit] \
    [split_sinks [lrange $sorted $half end] $limit $spread_limit]]
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

# The gates and their clones are SLVT ICGx4, so that a compact group needs no buffer below its gate
# (see the tree section).
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set gates [lmap gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gate
}]
set clones 0
set split_gates 0
foreach gate $gates {
  $gate swapMaster $gate_master
  set output [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {![llength $sinks]} continue
  set groups [split_sinks $sinks 24 80]
  if {[llength $groups] < 2} continue
  incr split_gates
  lassign [centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    while {[$block findInst "[$gate getName]_split_$index"] ne "NULL"} {
      incr index
    }
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_split_$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_split_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lassign [centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
}
puts "clock gates split $split_gates, clones added $clones"

check_supplies
detailed_placement
estimate_parasitics -placement
set_dont_touch [get_nets {clk_core clk_fabric}]
repair_design
unset_dont_touch [get_nets {clk_core clk_fabric}]

# clock port buffers
# The constraints drive each clock port with a BUFx2, which took 80 to 121 ps to charge the port's wire up to
# the first buffers of the tree. A BUFx16f is placed against each pin in the first row, so that the port
# drives only its input.
set port_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set core [$block getCoreArea]
set roots {}
set placed {}
foreach port {clk_core clk_fabric} side {-1 1} {
  set bterm [$block findBTerm $port]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set net [$bterm getNet]
  set root [odb::dbNet_create $block "${port}_root"]
  $root setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $root
  }
  set buffer [odb::dbInst_create $block $port_master "${port}_port_buffer"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$side < 0} {
    set x [expr {$x - [$port_master getWidth]}]
  }
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  lappend placed [list $buffer $x [$core yMin]]
  dict set roots $port $root
}

proc place_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set row_height 270
  set y [expr {[$core yMin] + int(round(($y - [$core yMin]) / double($row_height))) * $row_height}]
  set x [expr {int($x - [$master getWidth] / 2)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::placed [list $buffer $x $y]
  return $buffer
}

# A point that falls on a macro is moved out across the macro's nearest edge, 2 um clear of it.
proc clear_of_macros {x y} {
  set halo 2000
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set low_x [expr {[$box xMin] - $halo}]
    set high_x [expr {[$box xMax] + $halo}]
    set low_y [expr {[$box yMin] - $halo}]
    set high_y [expr {[$box yMax] + $halo}]
    if {$x <= $low_x || $x >= $high_x || $y <= $low_y || $y >= $high_y} continue
    set moves [list [list [expr {$x - $low_x}] $low_x $y] [list [expr {$high_x - $x}] $high_x $y] \
      [list [expr {$y - $low_y}] $x $low_y] [list [expr {$high_y - $y}] $x $high_y]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# clock trunk and h-tree
# The trunk runs from the port buffer up the channel between the snoop filter banks to a buffer at the centre
# of the core, which drives an H of four arms, each through a buffer of its own, to a tap buffer at the
# centre of each quadrant.
set low_x [$core xMin]
set low_y [$core yMin]
set width [expr {[$core xMax] - $low_x}]
set height [expr {[$core yMax] - $low_y}]
set centre_x [expr {$low_x + $width / 2}]
set centre_y [expr {$low_y + $height / 2}]
set centre [place_buffer clk_core_centre_buffer $centre_x $centre_y]
[$centre findITerm A] connect [dict get $roots clk_core]
set centre_net [odb::dbNet_create $block clk_core_centre]
$centre_net setSigType CLOCK
[$centre findITerm Y] connect $centre_net
set taps {}
set arm_nets {}
foreach quadrant {0 1 2 3} {
  set column [expr {$quadrant % 2}]
  set row [expr {$quadrant / 2}]
  lassign [clear_of_macros [expr {$low_x + (2 * $column + 1) * $width / 4}] \
    [expr {$low_y + (2 * $row + 1) * $height / 4}]] x y
  set buffer [place_buffer clk_core_quadrant_buffer_$quadrant $x $y]
  # Each arm has a buffer of its own beside the centre buffer and a point-to-point net to its quadrant
  # buffer. With one net for all four arms (r18) the router joined them as one Steiner tree of 73.8 fF, and
  # the quadrant buffers saw 136 to 177 ps of slew at SS, 150 to 167 ps after the port (run r18e).
  set arm [place_buffer clk_core_arm_buffer_$quadrant \
    [expr {$centre_x + (2 * $column - 1) * [[$centre getMaster] getWidth]}] \
    [expr {$centre_y + (2 * $row - 1) * [[$centre getMaster] getHeight]}]]
  [$arm findITerm A] connect $centre_net
  set arm_net [odb::dbNet_create $block clk_core_arm_$quadrant]
  $arm_net setSigType CLOCK
  [$arm findITerm Y] connect $arm_net
  lappend arm_nets $arm_net
  [$buffer findITerm A] connect $arm_net
  set tap [odb::dbNet_create $block clk_core_quadrant_$quadrant]
  $tap setSigType CLOCK
  [$buffer findITerm Y] connect $tap
  dict set taps "$column $row" $tap
}

# sinks to the tap of their quadrant
foreach iterm [[dict get $roots clk_core] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getInst] eq $centre} continue
  lassign [$iterm getAvgXY] found x y
  set column [expr {max(0, min(1, int(($x - $low_x) * 2 / $width)))}]
  set row [expr {max(0, min(1, int(($y - $low_y) * 2 / $height)))}]
  $iterm disconnect
  $iterm connect [dict get $taps "$column $row"]
}
set tree_roots [concat [dict values $taps] [list [dict get $roots clk_fabric]]]

# trunk wiring rule
# The width is three times the minimum: the deck bars an even multiple on M6 and M7 (M6.W.3).
create_ndr -name clock_trunk -width {M6:M7 *3} -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net [[dict get $roots clk_core] getName]
assign_ndr -ndr clock_trunk -net [$centre_net getName]
foreach arm_net $arm_nets {
  assign_ndr -ndr clock_trunk -net [$arm_net getName]
}

# clock trees
# Dummy loads are left out because the builder stops on them with CTS-0118 (no physical master for
# CKINVDCx10_ASAP7_75t_L).
# SLVT buffers took the slow-corner insertion delay from about 540 to 490 ps at the same skew.
# The gate clones are clustered 16 at a time within 40 um. With the builder's default of 4 within 177 um,
# the gate tree's sink wires averaged 370 um and the gates saw their clock 245 ps after the root.
# The builder works only on the nets listed, the taps, the clk_fabric root and every gate output, so that it
# leaves the trunk alone. It moved the port buffer to the root of its own tree, so the buffers placed above
# are held FIRM while it runs and put back afterwards. With 16 taps it aborted in sink clustering.
set gate_nets [lmap gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  [$gate findITerm GCLK] getNet
}]
set clock_nets [lmap net [concat $tree_roots $gate_nets] {$net getName}]
foreach entry $placed {
  [lindex $entry 0] setPlacementStatus FIRM
}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 16 -macro_clustering_max_diameter 40 -repair_clock_nets -dont_use_dummy_load \
  -clk_nets [join $clock_nets]
foreach entry $placed {
  lassign $entry buffer x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrivals are read with the late value at the slow corner and the early value at the fast one, the same
# sides that report_clock_latency gives for the tree.
proc arrival {pin corner} {
  set side [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [get_property $pin $side]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# gate clone subtrees
# The builder gives every clone a buffer that drives two leaf buffers of about 11 flops each. A clone whose
# flops lie within 30 um drives them itself, and any other clone keeps the first buffer for its whole group.
set dbu [$block getDbUnitsPerMicron]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set loads [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set top [[lindex $loads 0] getInst]
  set top_net [[$top findITerm Y] getNet]
  set leaves [lmap iterm [$top_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  set flops {}
  set usable 1
  foreach iterm $leaves {
    set leaf [$iterm getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      set usable 0
      break
    }
    foreach sink [[[$leaf findITerm Y] getNet] getITerms] {
      if {![$sink isInputSignal]} continue
      if {[string match BUF* [[[$sink getInst] getMaster] getName]]} {
        set usable 0
      }
      lappend flops $sink
    }
  }
  if {!$usable || [llength $flops] == 0 || [llength $flops] > 24} continue

  lassign [$gate getLocation] low_x low_y
  set high_x $low_x
  set high_y $low_y
  foreach sink $flops {
    lassign [$sink getAvgXY] found x y
    set low_x [expr {min($low_x, $x)}]
    set low_y [expr {min($low_y, $y)}]
    set high_x [expr {max($high_x, $x)}]
    set high_y [expr {max($high_y, $y)}]
  }
  set direct [expr {($high_x - $low_x + $high_y - $low_y) / double($dbu) <= 30}]
  set group_net [expr {$direct ? [[$gate findITerm GCLK] getNet] : $top_net}]
  foreach iterm $leaves {
    set leaf [$iterm getInst]
    set leaf_net [[$leaf findITerm Y] getNet]
    foreach sink [$leaf_net getITerms] {
      if {![$sink isInputSignal]} continue
      $sink disconnect
      $sink connect $group_net
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  if {$direct} {
    odb::dbInst_destroy $top
    odb::dbNet_destroy $top_net
  }
}
estimate_parasitics -placement

# free register branches
# The builder times each listed net without the gated branches below its gates, so the free registers of a
# tree come about one gate and its wire ahead of the gated flops. Each register subtree gets BUFx12 delay
# buffers at its root, about 21 ps each at the slow corner, to meet the mean of the gated flops of the same
# tree, and a subtree that the builder padded too far loses delaybuf_ cells instead.
proc flop_pins {net {gated 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[flop_pins [[$inst findITerm Y] getNet] $gated]
    } elseif {[string match ICG* $master]} {
      lappend pins {*}[flop_pins [[$inst findITerm GCLK] getNet] 1]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [list [sta_pin $iterm] $gated]
    }
  }
  return $pins
}

set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set changes {}
foreach root $tree_roots {
  set gated [lmap pin [flop_pins $root] {
    if {![lindex $pin 1]} continue
    arrival [lindex $pin 0] slow
  }]
  if {![llength $gated]} continue
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set start [$iterm getInst]
    set pins [flop_pins [[$start findITerm Y] getNet]]
    if {![llength $pins] || [lsearch -index 1 $pins 1] >= 0} continue
    set free [mean [lmap pin $pins {arrival [lindex $pin 0] slow}]]
    lappend changes [list $start [expr {int(round(([mean $gated] - $free) / 21.0))}]]
  }
}
set added 0
set removed 0
foreach change $changes {
  lassign $change start count
  if {$count > 0} {
    set input [[$start findITerm A] getNet]
    [$start findITerm A] disconnect
    lassign [$start getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set delay [odb::dbInst_create $block $delay_master "[$start getName]_delay_$index"]
      [$delay findITerm A] connect $input
      set input [odb::dbNet_create $block "[$start getName]_delay_$index"]
      $input setSigType CLOCK
      [$delay findITerm Y] connect $input
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      incr added
    }
    [$start findITerm A] connect $input
  }
  while {$count < 0 && [string match delaybuf_* [$start getName]]} {
    set input [[$start findITerm A] getNet]
    set output [[$start findITerm Y] getNet]
    set next ""
    foreach sink [$output getITerms] {
      if {![$sink isInputSignal]} continue
      set next [$sink getInst]
      $sink disconnect
      $sink connect $input
    }
    odb::dbInst_destroy $start
    odb::dbNet_destroy $output
    incr removed
    incr count
    set start $next
  }
}
estimate_parasitics -placement
puts [format "register subtrees: %d delay buffers added, %d removed" $added $removed]

# flops that feed each sram
set feeders {}
foreach inst $srams {
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    sta_pin $iterm
  }]
  set clock_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set iterm [sta::sta_to_db_pin $start]
    if {$iterm eq "NULL" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
    lappend clock_pins [sta_pin [[$iterm getInst] findITerm CLK]]
  }
  dict set feeders $inst $clock_pins
}

# taps of the register tree
# Only buffers reached from clk_core through buffers count, so that no sram hangs on a gated branch.
set root [[$block findBTerm clk_core] getNet]
set taps {}
set nets [list $root]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    lappend taps $output
    lappend nets [$output getNet]
  }
}

# hang each sram
# Each sram clock pin gets a buffer of its own at the pin, which keeps its 25 fF off the tree, and the
# buffer hangs on the tap whose arrival brings the pin nearest to 40 ps before the mean arrival of the flops
# that feed the macro. Each micron from the tap's net to the buffer counts as half a picosecond, and only
# nets within 100 um are taken. The first pass guesses the buffer and wire delay, and each later one uses what
# the pass before measured. The lead takes back most of the 55 ps of hold that the macro inputs need.
proc choose_tap {taps x y target name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_score 0
  foreach tap $taps {
    set near 1e9
    foreach iterm [[$tap getNet] getITerms] {
      if {[string match sram_clock_buffer_* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] found tap_x tap_y
      set near [expr {min($near, (abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu))}]
    }
    if {$near > 100} continue
    set score [expr {abs([arrival [sta_pin $tap] slow] - $target) + 0.5 * $near}]
    if {$best eq "" || $score < $best_score} {
      set best $tap
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "no clock tap within 100 um of $name"
  }
  return $best
}

set lead 40.0
set index 0
set sram_buffers {}
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL] "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set sram_buffers $inst $buffer
  incr index
}
set offsets [dict map {inst buffer} $sram_buffers {expr {50.0}}]
set best_miss {}
set best_tap {}
foreach pass {1 2 3} {
  dict for {inst buffer} $sram_buffers {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set target [expr {[mean [lmap clock_pin [dict get $feeders $inst] {arrival $clock_pin slow}]] - $lead}]
    set tap [choose_tap $taps $x $y [expr {$target - [dict get $offsets $inst]}] [$inst getName]]
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$tap getNet]
    dict set chosen $inst $tap
  }
  estimate_parasitics -placement
  dict for {inst buffer} $sram_buffers {
    set tap [dict get $chosen $inst]
    set clock [arrival [sta_pin [$inst findITerm clk]] slow]
    dict set offsets $inst [expr {$clock - [arrival [sta_pin $tap] slow]}]
    set miss [expr {abs([mean [lmap clock_pin [dict get $feeders $inst] {arrival $clock_pin slow}]] - $clock - $lead)}]
    if {![dict exists $best_miss $inst] || $miss < [dict get $best_miss $inst]} {
      dict set best_miss $inst $miss
      dict set best_tap $inst $tap
    }
  }
}

# The passes need not settle, so each macro goes back to the tap of the pass that came nearest to the lead.
dict for {inst buffer} $sram_buffers {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [[dict get $best_tap $inst] getNet]
}
estimate_parasitics -placement
detailed_placement

# leaf clock nets on the default rule
# The builder gives its upper nets double spacing. Once a clone's subtree is collapsed, the gate output that
# carried the rule drives the flops itself: on r17 17,355 clock pins sat on such nets in the densest rows
# (3,839 on r14), and the router's first iteration had twice r14's violations and CPU time at 60% of the
# core. A net that drives anything but a buffer or a clock gate is routed with the default rule.
set leaf_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      $net setNonDefaultRule NULL
      incr leaf_nets
      break
    }
  }
}

# propagated clocks
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
write_db $build/cts_tree.odb

# repair
# Hold is repaired at the fast corner. The hold margin covers the step from placement estimates to extracted
# parasitics.
set before [llength [$block getInsts]]
# Setup is repaired after global routing, where the wires are known. On the frozen RTL's first tree (r09)
# and again on r10's, setup repair here worked for minutes on a thousand gating-check endpoints without
# finishing its first pass.
set after_setup [llength [$block getInsts]]
# The kit's hold buffers (HB1xp67 to HB4xp67) give four to six times the delay of a BUFx2 for their area, so
# they are freed for hold repair only. No cell of the late kit update's ban is among them.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
set after_hold [llength [$block getInsts]]
detailed_placement
check_placement -verbose
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

# report
estimate_parasitics -placement
set report [open $build/cts.rpt w]
puts $report "clock gates split $split_gates, clones added $clones"
puts $report "leaf clock nets put on the default rule $leaf_nets"
puts $report "hold buffers added [expr {$after_hold - $after_setup}]"
foreach {corner side label} {slow max setup fast min hold} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-5s worst %-5s slack %8.1f ps, total %10.1f ps" $corner $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}

# clock arrivals by corner
# Insertion delay and skew are taken over the register clock pins of each clock, sram clock pins included.
puts $report ""
puts $report [format "%-10s %-5s %8s %8s %8s %8s" clock corner min mean max skew]
foreach clock {clk_core clk_fabric} {
  set pins [all_registers -clock $clock -clock_pins -edge_triggered]
  foreach corner {slow fast} {
    set times [lmap pin $pins {arrival $pin $corner}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $report [format "%-10s %-5s %8.1f %8.1f %8.1f %8.1f" $clock $corner $low [mean $times] $high [expr {$high - $low}]]
  }
}

# sram clocks against their feeding flops
puts $report ""
puts $report [format "%-48s %-5s %8s %8s %8s" sram corner clock flops lead]
foreach inst $srams {
  set clock_pin [sta_pin [$inst findITerm clk]]
  foreach corner {slow fast} {
    set sram [arrival $clock_pin $corner]
    set flops [mean [lmap pin [dict get $feeders $inst] {arrival $pin $corner}]]
    puts $report [format "%-48s %-5s %8.1f %8.1f %8.1f" [string map {\\ {}} [$inst getName]] $corner $sram $flops [expr {$flops - $sram}]]
  }
}
close $report
foreach corner {slow fast} {
  report_clock_latency -clocks {clk_core clk_fabric} -scenes $corner >> $build/cts.rpt
}
report_clock_skew -setup -scenes slow >> $build/cts.rpt
report_clock_skew -hold -scenes fast >> $build/cts.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format end >> $build/cts.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 -format end >> $build/cts.rpt
report_checks -scenes slow -path_delay max -fields {slew cap fanout} -digits 1 >> $build/cts.rpt
report_checks -scenes fast -path_delay min -fields {slew cap fanout} -digits 1 >> $build/cts.rpt
puts [exec cat $build/cts.rpt]

write_db $build/cts.odb
