# Clock nets that the routed wires made slow
# The tree builder sizes its levels on the placement estimate. On r18's routed database one of its level nets
# (clknet_2_1_0_clk_core_quadrant_2_regs, 18 leaf buffers over about 100 um) reached its sinks with 265 ps
# of slew at SS, and the flops behind it were the latest of the block (441.8 ps) and launched every failing
# setup path. A clock net whose sinks see more slew than the limit is split: its sinks are grouped by place
# (k-means on their locations, one group for each multiple of the limit in the worst slew), and each group
# gets a buffer of its own at the group's centre, fed from the net. The trunk and the H with their
# non-default rule are left alone, as are nets with fewer than four sinks. Returns the buffers added; the
# drivers resized instead are appended to ::clock_drivers_resized.
set ::clock_drivers_resized {}
proc split_slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  # Every net is measured before any is changed: with parasitics estimated from the global routes, a timing
  # query after a master swap stops with EST-0104 (inconsistent parasitics state).
  set slow {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || [llength $sinks] < 4} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]] &&
        ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set worst 0.0
    set pins {}
    foreach iterm $sinks {
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slew [get_property $pin slew_max_rise]
      set worst [expr {max($worst, $slew)}]
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$worst <= $limit} continue
    lappend slow [list $net $driver $sinks $worst $pins]
  }
  # Splits go first, resizes last, so that insert_buffer never times a net after a master swap.
  foreach pass {split resize} {
  foreach entry $slow {
    lassign $entry net driver sinks worst pins
    # A net that misses by little keeps its structure and gets a stronger driver, so that its sinks take no
    # extra buffer stage and no skew against their neighbours: an ICGx4 gate becomes an ICGx5 (one site
    # wider), a BUFx12 or BUFx12f level a BUFx16f. Only a buffered net that misses by more than a third, or
    # whose driver is already the strongest, is split.
    set master [[$driver getInst] getMaster]
    set stronger_masters {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
      BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    set stronger ""
    if {[dict exists $stronger_masters [$master getName]]} {
      set stronger [dict get $stronger_masters [$master getName]]
    }
    set resize [expr {$stronger ne "" && ([string match ICG* [$master getName]] || $worst <= 1.33 * $limit)}]
    if {$resize != ($pass eq "resize")} continue
    if {$resize} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster $stronger]
      lappend ::clock_drivers_resized [[$driver getInst] getName]
      puts [format "clock net %s: worst sink slew %.1f ps, driver %s resized from %s to %s" [$net getName] $worst \
        [[$driver getInst] getName] [$master getName] $stronger]
      continue
    }
    if {![string match BUF* [$master getName]]} continue
    set groups [expr {min([llength $sinks] / 2, int(ceil($worst / $limit)))}]
    # k-means from sinks spread along the net's longer side
    set pins [lsort -real -index 1 $pins]
    set centres {}
    for {set g 0} {$g < $groups} {incr g} {
      set pin [lindex $pins [expr {int(($g + 0.5) * [llength $pins] / $groups)}]]
      lappend centres [lrange $pin 1 2]
    }
    for {set round 0} {$round < 20} {incr round} {
      set members [lrepeat $groups {}]
      foreach pin $pins {
        lassign $pin - x y
        set best 0
        set best_distance inf
        for {set g 0} {$g < $groups} {incr g} {
          lassign [lindex $centres $g] cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best $g
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] [list $pin]]
      }
      set centres [lmap group $members centre $centres {
        if {![llength $group]} {
          set centre
        } else {
          list [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / [llength $group]}] \
            [expr {[tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / [llength $group]}]
        }
      }]
    }
    set index 0
    foreach group $members centre $centres {
      if {![llength $group]} continue
      set name "[$net getName]_split_$index"
      set buffer [insert_buffer -net [get_nets [$net getName]] -load_pins [lmap pin $group {lindex $pin 0}] \
        -buffer_cell BUFx12f_ASAP7_75t_SL -location $centre -buffer_name ${name}_buffer -net_name $name]
      lappend added ${name}_buffer
      puts [format "clock net %s: worst sink slew %.1f ps, %d sinks near (%.1f, %.1f) um behind %s_buffer" \
        [$net getName] $worst [llength $group] {*}$centre $name]
      incr index
    }
  }
  }
  return $added
}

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
