set build $::env(FLOW_BUILD)
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/global_place.odb"}]
set misses 0

proc verdict {name ok detail} {
  global misses
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "MISS"}] $name $detail]
  if {!$ok} {
    incr misses
  }
}

# utilization at the floorplan
# Synthesized cells and macros over the core, read from the floorplan database before any cell was added.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
verdict utilization [expr {abs($utilization - 53.0) <= 1.0}] [format "%.2f%% (53 +- 1)" $utilization]

read_db $placed_db
set block [ord::get_db_block]
set core [$block getCoreArea]

# outline
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict aspect [expr {abs($aspect - 1.4) <= 0.01}] [format "%.4f (1.4 +- 0.01), core %.2f x %.2f um" $aspect \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# keep-outs around every macro
# Each macro has a halo of at least 2 um, and no row reaches into it, so no cell can be legalized there.
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set rows [$block getRows]
foreach inst $macros {
  set halo [$inst getHalo]
  set ok [expr {$halo ne "NULL"}]
  set detail "no halo"
  if {$ok} {
    set margin [expr {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set intruders 0
    foreach row $rows {
      set other [$row getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        incr intruders
      }
    }
    set ok [expr {$margin >= 2 * $dbu && $intruders == 0}]
    set detail [format "halo %.2f um, %d rows inside" [expr {$margin / double($dbu)}] $intruders]
  }
  verdict "keep-out [$inst getName]" $ok $detail
}

# macro orientation
# Each snoop filter bank is a mirrored pair (MY west, R0 east) whose pin edges face each other across its
# channel. The pending atomic table macros are R0, with their pins facing west.
set banks {}
set tables {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  } else {
    lappend tables $inst
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
foreach {first second} $banks {
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [list $first $second]]
  lassign $pair west east
  set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" &&
                [[$west getBBox] yMin] == [[$east getBBox] yMin]}]
  verdict "mirrored pair" $ok "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
}
foreach inst $tables {
  verdict "table orientation" [expr {[$inst getOrient] eq "R0"}] "[$inst getName] [$inst getOrient]"
}

# pin edges, layers and groups
# Every interface sits on its edge and layers, its bits in order and no other pin among them.
set die [$block getDieArea]
set interfaces {
  atom_req west {atom_req_*}
  m2s_req west {m2s_req_* m2s_rel_credit}
  m2s_birsp west {m2s_birsp_*}
  s2m_bisnp west {s2m_bisnp_*}
  atom_cpl west {atom_cpl_*}
  ddr_rd east {ddr_rd_*}
  ddr_req east {ddr_req_*}
  ddr_wr east {ddr_wr_*}
  ahb south {ahb_*}
  scan_in south {scan_in* scan_en test_mode}
  clocks south {clk_* *_rst_n}
  scan_out south {scan_out*}
}
set edge_layers {west {M4 M6} east {M4 M6} south {M5}}
set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]
set spans {}
set checked 0
foreach {interface edge patterns} $interfaces {
  set names [lsort -dictionary [lmap bterm $signal_ports {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns {if {[string match $pattern $name]} {set pattern} else continue}]]} continue
    set name
  }]]
  set wrong {}
  set along {}
  foreach name $names {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    switch $edge {
      west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [expr {-[$box yMin]}]}
      east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [expr {-[$box yMin]}]}
      south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [$box xMin]}
    }
    if {!$on_edge || $layer ni [dict get $edge_layers $edge]} {
      lappend wrong "$name $layer"
    }
    regexp {^(.*?)(\[[0-9]+\])?$} $name -> bus
    dict lappend along $bus $position
    incr checked
  }
  set ordered 1
  set low {}
  set high {}
  dict for {bus positions} $along {
    if {$positions ne [lsort -integer $positions] && $positions ne [lsort -integer -decreasing $positions]} {
      set ordered 0
    }
    lappend low [tcl::mathfunc::min {*}$positions]
    lappend high [tcl::mathfunc::max {*}$positions]
  }
  dict set spans $interface [list $edge [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
  verdict "pins $interface" [expr {[llength $names] > 0 && ![llength $wrong] && $ordered}] \
    "[llength $names] on $edge [dict get $edge_layers $edge], [expr {$ordered ? "bits in order" : "bits out of order"}][expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 3]" : ""}]"
}
set interleaved {}
dict for {interface span} $spans {
  lassign $span edge low high
  dict for {other other_span} $spans {
    lassign $other_span other_edge other_low other_high
    if {$other ne $interface && $other_edge eq $edge && $other_low < $high && $other_high > $low} {
      lappend interleaved "$interface/$other"
    }
  }
}
verdict "pin groups" [expr {![llength $interleaved] && $checked == [llength $signal_ports]}] \
  "$checked of [llength $signal_ports] signal ports in their groups[expr {[llength $interleaved] ? ", interleaved: $interleaved" : ""}]"

# signal layers
# Pins and the flow's routing range stay on M1 to M7. M8 and M9 carry only the supply grid.
set top_pin 0
foreach bterm $signal_ports {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set top_pin [expr {max($top_pin, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
set tech [[ord::get_db] getTech]
set max_layer [$block getMaxRoutingLayer]
verdict "signal layers" [expr {$top_pin <= 7 && $max_layer >= 1 && $max_layer <= 7 && [$block getMinRoutingLayer] >= 1}] \
  "pins up to M$top_pin, routing M[$block getMinRoutingLayer] to M$max_layer"
set signal_above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr signal_above
    }
  }
}
verdict "signal wires" [expr {$signal_above == 0}] "$signal_above shapes above M7"

# scan
# Every flop is a scan flop, but for the reset synchronizers, whose asynchronous reset no scan flop of the kit has.
set plain {}
set synchronizers 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[string match DFFASRHQN* $master]} {
    incr synchronizers
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict "scan flops" [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops, $synchronizers reset synchronizer flops"

# Once the chains are stitched, scan_in of each chain leads from flop to flop, through buffers and inverters,
# to its scan_out, 15 chains on clk_core and one on clk_fabric. Before that no scan input is reached from a port.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [lindex [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set iterm
    }] 0]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
  }
  return ""
}
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return $inst
      }
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set inst [next_scan_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set length 0
  set clocks {}
  while {$inst ne "" && $length <= [llength $scan_flops]} {
    incr length
    dict set clocks [clock_port $inst] 1
    set inst [next_scan_flop [[$inst findITerm QN] getNet]]
  }
  lappend chains [list $chain $length [dict keys $clocks]]
}
set covered [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 1}]]
if {$covered == 0} {
  puts "note scan chains                 not stitched yet, chains not judged"
} else {
  set core_chains [llength [lsearch -all -index 2 -exact $chains clk_core]]
  set fabric_chains [llength [lsearch -all -index 2 -exact $chains clk_fabric]]
  verdict "scan chains" [expr {$core_chains == 15 && $fabric_chains == 1 && $covered == [llength $scan_flops]}] \
    "$core_chains on clk_core, $fabric_chains on clk_fabric, $covered of [llength $scan_flops] flops"
}

if {$misses} {
  puts "$misses checks missed"
  exit 1
}
puts "all checks met"
