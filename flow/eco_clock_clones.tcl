# Clock nets whose sinks see too much slew, relieved by clones of their driver
# A clock net whose sinks see more slew than the limit at SS gets a stronger driver where one exists and it
# misses by a third or less, or where its driver is a clock gate; otherwise its sinks are grouped by place
# (k-means on their locations, one group for each multiple of the limit in the worst slew) and each group but
# the one nearest the driver moves to a clone of the driver at the group's centre, fed from the driver's own
# input net. The clones stand beside the driver at the same level of the tree, so the sinks that move to
# them keep their number of stages, and each driver carries a share of the load.
# The split that the global route and ECO stages used before put a buffer between the net and each group, one
# stage more for every sink below it: on r23b's route stage database the latest flop of the block,
# pat.row[0].row_line[15] at 380.4 ps at SS, came through two such buffers that global routing had added on
# quadrant 3's level and leaf nets, ten stages from the port against seven for the earliest flops (286.1 ps),
# and r22's ECO stage, which split 34 leaf nets of the quadrant trees so, left its gates' clock pins 18 ps
# later on average than its route stage had (runs/r23_clock_groups.rst).
# The trunk and the H with their non-default rule are left alone, as are nets with fewer than four sinks. A
# clone's input net may carry a rule: the tree stage gives one to each gate's output net, the root of the
# gate's own tree.
# Returns the clones added; the drivers resized are appended to ::clock_drivers_resized, and every net whose
# sinks change to ::clock_nets_rewired, so that a caller on a routed database routes it again.
set ::clock_drivers_resized {}
set ::clock_nets_rewired {}
proc clone_slow_clock_drivers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added {}
  # Every net is measured before any is changed, since a timing query after a master swap on estimated
  # parasitics stops with EST-0104 (inconsistent parasitics state).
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
      lappend pins [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {$worst <= $limit} continue
    lappend slow [list $net $driver $sinks $worst $pins]
  }
  set stronger_masters {ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
  foreach entry $slow {
    lassign $entry net driver sinks worst pins
    set inst [$driver getInst]
    set master [$inst getMaster]
    set stronger ""
    if {[dict exists $stronger_masters [$master getName]]} {
      set stronger [dict get $stronger_masters [$master getName]]
    }
    if {$stronger ne "" && ([string match ICG* [$master getName]] || $worst <= 1.33 * $limit)} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      lappend ::clock_drivers_resized [$inst getName]
      puts [format "clock net %s: worst sink slew %.1f ps, driver %s resized from %s to %s" [$net getName] $worst \
        [$inst getName] [$master getName] $stronger]
      continue
    }
    if {![string match BUF* [$master getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    if {$input_net eq "NULL"} continue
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
    # the driver keeps the group whose centre lies nearest to it
    lassign [$inst getLocation] dx dy
    set dx [expr {double($dx) / $dbu}]
    set dy [expr {double($dy) / $dbu}]
    set kept -1
    set kept_distance inf
    set g 0
    foreach group $members centre $centres {
      lassign $centre cx cy
      if {[llength $group] && abs($cx - $dx) + abs($cy - $dy) < $kept_distance} {
        set kept $g
        set kept_distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
      }
      incr g
    }
    set index 0
    set g 0
    foreach group $members centre $centres {
      if {$g == $kept || ![llength $group]} {
        incr g
        continue
      }
      incr g
      set name "[$net getName]_clone_$index"
      while {[$block findInst ${name}_driver] ne "NULL" || [$block findNet $name] ne "NULL"} {
        incr index
        set name "[$net getName]_clone_$index"
      }
      # The clone is made by the resizer's own commands, so that the timer and the parasitics estimate follow
      # every change (a clone made in the database alone left the global route stage's setup repair with
      # EST-0104, inconsistent parasitics state): a buffer of the driver's master goes in front of the group,
      # and its input then moves from the net to the driver's input net. insert_buffer may number the names
      # that it is given, so the clone is found as the driver of the group's new net.
      lassign $centre cx cy
      set first [lindex $group 0 0]
      insert_buffer -net [get_nets [$net getName]] -load_pins [lmap pin $group {sta::find_pin "[[[lindex $pin 0] getInst] getName]/[[[lindex $pin 0] getMTerm] getName]"}] \
        -buffer_cell [$master getName] -location [list $cx $cy] -buffer_name ${name}_driver -net_name $name
      set clone [[[$first getNet] getFirstOutput] getInst]
      if {[[$clone findITerm A] getNet] ne $net || [$clone getMaster] ne $master} {
        error "clock net [$net getName]: the clone inserted in front of its sinks is not where it should be"
      }
      disconnect_pin [$net getName] [$clone getName]/A
      connect_pin [$input_net getName] [$clone getName]/A
      if {[[$clone findITerm A] getNet] ne $input_net} {
        error "clock net [$net getName]: [$clone getName]/A is not on [$input_net getName]"
      }
      [$first getNet] setSigType CLOCK
      lappend added [$clone getName]
      puts [format "clock net %s: worst sink slew %.1f ps, %d sinks near (%.1f, %.1f) um moved to clone %s of %s" \
        [$net getName] $worst [llength $group] $cx $cy [$clone getName] [$inst getName]]
      incr index
    }
    if {$index} {
      lappend ::clock_nets_rewired [$net getName]
    }
  }
  return $added
}
