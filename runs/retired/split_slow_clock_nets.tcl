# Retired: the split of slow clock nets, as flow/eco_clock.tcl held it before commit c7839d7.
# It is not part of the build or of CI. It ran in the global route and ECO stages of the flow before commit
# c7839d7: run r22 (flow of commit 62e633e), r20n and the late kit update's ECO r20k (eco/kit_update.tcl of
# their commits) were made with it, and it runs with the flow of those commits. The flow now gives a slow
# clock net clones of its driver instead (flow/eco_clock_clones.tcl), since this split added a stage below
# every slow net (runs/r23_clock_groups.rst).
# Lines 1 to 116 of flow/eco_clock.tcl at commit c7839d7^, unchanged below this header.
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
