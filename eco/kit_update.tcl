source flow/setup.tcl
source eco/update.tcl
source flow/eco_skew.tcl
source flow/eco_clock_clones.tcl

# The stage runs in two rounds (eco/eco.mk). ECO_IN names the database that a round starts from (start: the
# closed block's final database; eco1: the first round's routed, extracted database) and ECO_OUT the prefix of
# the round's files (eco1, eco; eco when unset). The first round replaces the banned cells, clocks late
# launch registers earlier and repairs; the second leaves the clock alone and repairs again on the first
# round's routed wires, extracted at the new capacitance, and only the nets that it changes are routed again.
# On r18k one round with a whole route after it gave back 27 ps of setup, and on r20 the block's own ECO
# stage ended one such round at -4.6 ps after extraction where it had estimated +10.2 ps (run r20e).
set in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "start"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
set first_round [expr {$in eq "start"}]
read_db $build/$in.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_thread_count [ord::thread_count]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $build/$out.rpt w]
puts $report "kit update ECO round $out on $in[expr {$first_round ? "" : ", clock left alone"}]"

# estimate at the new capacitance
# M1 to M4 are set again from the kit's own values. The kit's signal and clock wire values are averages over
# the layers that set_parasitics routes them on (M2 to M7 and M4 to M7), so they rise by the share that the
# scaled layers have in those averages.
set_parasitics
set kit_capacitance {}
set kit_wires {}
set file [open $platform/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set kit_capacitance $layer $capacitance
    if {$layer in $capacitance_layers} {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $capacitance_factor}]
    }
  } elseif {[regexp {^\s*set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> use resistance capacitance]} {
    dict set kit_wires $use [list $resistance $capacitance]
  }
}
close $file
foreach layer $capacitance_layers {
  # the generated extraction rules number the metals by routing level
  if {![dict exists $kit_capacitance $layer] || [[$tech findLayer $layer] getRoutingLevel] != [string range $layer 1 end]} {
    error "$layer: no layer value in the kit's setRC.tcl, or not routing level [string range $layer 1 end]"
  }
}
foreach {use layers} {signal {M2 M3 M4 M5 M6 M7} clock {M4 M5 M6 M7}} {
  set kit_sum 0.0
  set new_sum 0.0
  foreach layer $layers {
    set value [dict get $kit_capacitance $layer]
    set kit_sum [expr {$kit_sum + $value}]
    set new_sum [expr {$new_sum + $value * ($layer in $capacitance_layers ? $capacitance_factor : 1.0)}]
  }
  lassign [dict get $kit_wires $use] resistance capacitance
  set_wire_rc -$use -resistance $resistance -capacitance [expr {$capacitance * $new_sum / $kit_sum}]
  puts $report [format "%s wire estimate: capacitance %.5g fF/um, %.4f times the kit's" $use \
    [expr {$capacitance * $new_sum / $kit_sum}] [expr {$new_sum / $kit_sum}]]
}
report_layer_rc
set_dont_use [concat $dont_use $banned_cells]

# timing, in both modes, from the rules of the update
# The scan shift mode is timed in a session of its own on the same database and parasitics.
# cells as they start: master, place and orientation
# Fill is left out, since it is taken off here and placed again by flow/final.tcl.
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start [$inst getName] [cell_state $inst]
}

# Extraction drops the router's patches from the database, so the start is extracted in a session of its own
# and this one keeps every wire for the ECO. The second round reads the first round's extraction, which was
# made at the new capacitance.
if {$first_round} {
  exec env EXTRACT_DB=$build/start.odb EXTRACT_RULES=$build/eco.rules EXTRACT_SPEF=$build/start.spef \
    openroad -no_init -no_splash -exit eco/extract.tcl >@ stdout 2>@ stderr
}
read_parasitics $build/$in.spef
set banned [banned_instances]
puts $report [expr {$first_round ? "before the update, at the new capacitance" : "before this round, at the new capacitance"}]
puts $report [join [slack_lines $build/$in.odb $build/$in.spef] \n]
puts $report "banned instances [llength $banned]"
flush $report

# replacements
# A cell that maps pin for pin onto one permitted cell is resized in place. Otherwise the banned cell is
# removed and its cells are placed where it stood, joined by a new net, for the legalizer to spread. RVT
# logic has no Liberty in this flow (flow/setup.tcl), so an RVT cell is replaced in LVT.
foreach inst $banned {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} $master -> base vt] || ![dict exists $replacements $base]} {
    error "$name: no replacement for $master"
  }
  if {$vt eq "R"} {
    set vt L
  }
  set cells [dict get $replacements $base]
  if {[llength $cells] == 2 && [lsort -unique [lmap {pin net} [lindex $cells 1] {expr {$pin eq $net}}]] eq 1} {
    set new [[ord::get_db] findMaster [lindex $cells 0]_ASAP7_75t_$vt]
    if {$new eq "NULL" || ![$inst swapMaster $new]} {
      error "$name: cannot resize $master to [lindex $cells 0]_ASAP7_75t_$vt"
    }
    puts $report "replaced $name $master by [$new getName] in place"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  dict set nets n [odb::dbNet_create $block ${name}_eco]
  set parts {}
  set index 0
  foreach {cell pins} $cells {
    set part [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt] ${name}_eco$index]
    $part setOrient $orient
    $part setLocation $x $y
    $part setPlacementStatus PLACED
    foreach {pin net} $pins {
      [$part findITerm $pin] connect [dict get $nets $net]
    }
    lappend parts "[$part getName] [[$part getMaster] getName]"
    incr index
  }
  puts $report "replaced $name $master by [join $parts {, }]"
}
flush $report
if {[llength [banned_instances]]} {
  error "[llength [banned_instances]] banned instances remain after the replacements"
}

# repair at the new capacitance
# The same repairs as flow/eco.tcl. They time every net that they leave alone from the extraction, and the
# nets that they make or change without wires (EST-0027), because OpenROAD refuses a placement estimate
# beside extracted parasitics (EST-0104 in repair_design). ECO_REPAIR=0 leaves them out, so that only the
# replacements change the block.
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
remove_fillers
global_route -start_incremental
set skew_buffers {}
if {$repair} {
  # registers that the clock tree clocks late are clocked from higher up their branch (flow/eco_skew.tcl)
  if {$first_round} {
    # Clock nets whose sinks see more than 60 ps of slew at SS on the extraction at the new capacitance get a
    # stronger driver or clones of their driver, as in the block's ECO stage (flow/eco_clock_clones.tcl): the closed block r20g
    # reads 58.0 ps at TT against sign-off's 60, and the update raises the capacitance of the clock's M4 wires.
    set clock_buffers [clone_slow_clock_drivers 60]
    puts $report "clock nets relieved by driver clones: [llength $clock_buffers] clones added; clock drivers resized: [llength $::clock_drivers_resized]"
    set skew_buffers [advance_launch_clocks $report]
  }
  flush $report
  repair_design -slew_margin 10 -cap_margin 10
  # The margins are the block's ECO stage's (flow/eco.tcl): on r18k, repaired with none for setup and 5 ps
  # for hold, the whole route gave back 27 ps of setup and sign-off read hold at -6.6 ps at FF.
  if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] < 10} {
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 2 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
  }
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin 12 -verbose
}

# legalization
# Unchanged cells are locked, so that only new and resized cells move. A change of threshold voltage keeps the
# footprint and the pins, so such a cell is locked as well and keeps its wires.
proc kept_in_place {name inst} {
  global start
  if {![dict exists $start $name]} {
    return 0
  }
  set was [dict get $start $name]
  set now [cell_state $inst]
  set footprint {_ASAP7_75t_(L|SL|R)$}
  return [expr {[regsub $footprint [lindex $was 0] ""] eq [regsub $footprint [lindex $now 0] ""] && [lrange $was 1 end] eq [lrange $now 1 end]}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [kept_in_place $name $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# The closed block's cells were placed before the padding and many of them abut, so the check runs without it.
set_placement_padding -global -left 0 -right 0
check_placement -verbose
check_supplies
puts $report "after the replacements and repairs, functional mode, extracted parasitics and estimates on the changed nets"
foreach {corner side label} {slow max setup slow min hold fast min hold} {
  set scene [sta::find_scene $corner]
  puts $report [format "func  %-5s worst %-5s slack %8.1f ps, total %10.1f ps" $corner $label \
    [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
}
flush $report

# cells added, resized, moved and removed
set cells [open $build/${out}_cells.rpt w]
set counts {added 0 resized 0 moved 0 removed 0}
set nets {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set now [cell_state $inst]
  if {[dict exists $start $name]} {
    set was [dict get $start $name]
    if {$was eq $now} continue
    if {[lindex $was 0] ne [lindex $now 0]} {
      dict incr counts resized
      puts $cells "resized $name [lindex $was 0] [lindex $now 0]"
    }
    if {[lrange $was 1 end] ne [lrange $now 1 end]} {
      dict incr counts moved
      puts $cells "moved $name [lrange $was 1 end] [lrange $now 1 end]"
    }
  } else {
    dict incr counts added
    puts $cells "added $name [lindex $now 0] [lrange $now 1 end]"
  }
  if {[kept_in_place $name $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
# a net whose sinks moved to a clone of its driver
foreach name $::clock_nets_rewired {
  dict set nets $name [$block findNet $name]
}
dict for {name state} $start {
  if {![dict exists $present $name]} {
    dict incr counts removed
    puts $cells "removed $name [lindex $state 0]"
  }
}
close $cells

# routing of the changed nets
# ECO_ROUTE=0 leaves the detailed router out, so that the stage can be tried on a database whose routing is
# not finished (the router would rework it as a whole). The changed nets then have guides but no wires, and
# the database is not fit for sign-off.
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/${out}_congestion.rpt
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) ne "0"}]

# hand-over to the router's session
# As in the block's ECO stage (flow/eco.tcl): the database goes to the router's own session with the changed
# nets unrouted (flow/route_eco.sh), and eco/kit_finish.tcl extracts it at the new capacitance and reports.
file delete $build/${out}_route.todo
write_db $build/${out}_placed.odb
if {[dict size $nets] && $route} {
  close [open $build/${out}_route.todo w]
} else {
  set file [open $build/${out}_router.rpt w]
  puts $file [expr {$route ? "router violations 0 (no net changed)" : "router violations not routed (ECO_ROUTE=0)"}]
  close $file
}
puts $report "cells added [dict get $counts added], resized [dict get $counts resized], moved [dict get $counts moved], removed [dict get $counts removed]; nets whose pins changed [dict size $nets]"
close $report
puts [exec cat $build/$out.rpt]
