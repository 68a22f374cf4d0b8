source flow/setup.tcl
source flow/eco_clock.tcl
source flow/eco_clock_clones.tcl
source flow/eco_skew.tcl

# ECO on the routed database
# Timing is repaired on the extracted parasitics of the route stage, and only the nets whose cells were added,
# resized or moved lose their wires and are routed again.
# The stage runs in two rounds (flow/backend.mk). ECO_IN names the routed database, its SPEF and its report
# (route: the route stage's), ECO_OUT the prefix of this round's files (eco1, eco). ECO_CLOCK=0 leaves the
# clock alone: the second round repairs timing on the first round's routed, extracted clock changes, since
# the first round times the clock nets that it adds without wires (run r20e: +10.2 ps estimated, -4.6 ps
# extracted, the worst launch clock 5.9 ps later).
set in [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "route"}]
set out [expr {[info exists ::env(ECO_OUT)] ? $::env(ECO_OUT) : "eco"}]
set clock_repair [expr {![info exists ::env(ECO_CLOCK)] || $::env(ECO_CLOCK) ne "0"}]
read_db $build/$in.odb
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set_dont_use $dont_use
pad_cells
set_thread_count [ord::thread_count]

# net names that are instance names
# A SPEF node is written as net:index and a pin as instance:pin, so a net that bears the name of an instance
# loses those nodes when the SPEF is read (STA-1652): r18's tree stage named each delay buffer of the
# free-register balance and its input net alike. Such nets are renamed, and the routed database is then
# extracted again in a session of its own, since extraction drops the router's patches.
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  lappend renamed $name
}
set route_spef $build/$in.spef
if {[llength $renamed]} {
  write_db $build/${out}_named.odb
  set route_spef $build/${out}_named.spef
  exec env EXTRACT_DB=$build/${out}_named.odb EXTRACT_RULES=$platform/rcx_patterns.rules EXTRACT_SPEF=$route_spef \
    openroad -no_init -no_splash -exit eco/extract.tcl >@ stdout 2>@ stderr
}
foreach corner {slow fast} {
  read_spef -corner $corner $route_spef
}

proc slack_lines {} {
  set lines {}
  foreach {corner side label} {slow max setup fast min hold} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%-5s worst %-5s slack %8.1f ps, total %10.1f ps" $corner $label \
      [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
  }
  return $lines
}

set before_lines [slack_lines]

# cells as routed: master and location
# A cell whose master changes only its threshold voltage keeps its footprint and pins, so it keeps its place
# and its nets their wires (on r20g the second round routed the nets of 55 such cells again, 173 of its 522
# nets).
proc footprint {state} {
  return [lreplace $state 0 0 [regsub {_ASAP7_75t_(L|SL|R)$} [lindex $state 0] ""]]
}
set routed {}
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair
# Setup is repaired in at most two passes over all failing endpoints, to a margin of 10 ps, since the whole
# route after the kit update's repairs on r18e gave back 27 ps of what they reached on estimates (run r18k). On r10 the same repair after global
# routing stalled at -66 ps on the gating checks that the ideal-clock latency fault had spoiled; on r12's
# global route database, with that fault gone, it took the worst slack from -109.7 to -25.5 ps and the total
# from -36.9 ns to -0.2 ns in about ten minutes, resizing 184 cells and adding 7 buffers. It neither removes
# buffers nor swaps pins, so that every net whose connections change has a new, resized or moved cell on it.
# ECO_REPAIR=0 leaves both repairs out, so that the routed database passes through unchanged with its own
# extraction: a dirty routed database (router violations left) would otherwise be routed again as a whole,
# about three times slower than the route stage's first router iteration (run r12).
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
global_route -start_incremental
# Clock nets whose routed wires leave more than 60 ps of slew at their sinks at SS get a stronger driver or
# clones of their driver first, since sign-off bars 60 ps at TT (r18: 111 clock pins over, 174.3 ps)
# (flow/eco_clock_clones.tcl), so that the timing repairs see the clock as it will be.
# The H gets a buffer for each arm first (flow/eco_clock.tcl), since its single net set the quadrant buffers'
# slew and lateness on r18e. The limit for the sink slew is 60 ps at SS: with 70 the split left 17 clock
# pins of r18e over sign-off's 60 ps at TT, behind nets of 59 to 68 ps at SS.
# Sram clock pins that come more than the 80 ps skew target before the latest register clock pin at SS, and
# before every flop, get a delay buffer (flow/eco_skew.tcl).
set arm_buffers {}
set clock_buffers {}
set sram_buffers {}
if {$repair && $clock_repair} {
  set arm_buffers [split_h_arms]
  set clock_buffers [clone_slow_clock_drivers 60]
  set sram_buffers [delay_early_sram_clocks stdout 80]
}
# Registers that the clock tree clocks late, and that launch failing setup paths, are then clocked from higher
# up their branch (flow/eco_skew.tcl; r18e: sf.order_valid at 389.0 ps launched all 104 failing endpoints).
set skew_buffers {}
if {$repair && $clock_repair} {
  set skew_buffers [advance_launch_clocks stdout]
}
set setup_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
if {$repair} {
  repair_design -slew_margin 10 -cap_margin 10
}
# The repair runs whenever setup is within its margin: on r20 the clock splits left +4.3 ps on estimates, the
# repair with a condition of < 0 was then left out, and the margin never applied.
set setup_repaired [expr {$repair && $setup_before < 10}]
if {$setup_repaired} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 2 -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
}
if {$repair} {
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  # The margin covers what the whole route and sign-off's own reference pins for the port budgets moved:
  # with 5 ps, r18e's hold read +5.1 ps here and -9.9 ps at sign-off.
  repair_timing -hold -hold_margin 12 -verbose
  # Cells that the repairs left as routed are locked while the new and resized ones are legalized, so that
  # legalization moves no routed neighbour and only the repaired nets are routed again. Should that leave a
  # new cell no legal site, legalization runs once more with every cell free, and the report says so.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $routed $name]} continue
    if {[footprint [dict get $routed $name]] ne [footprint [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  set locked_legalization [expr {![catch {detailed_placement} message]}]
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  if {!$locked_legalization} {
    puts "legalization with the routed cells locked failed ($message); legalizing with every cell free"
    detailed_placement
  }
}
check_placement -verbose
check_supplies

# nets to route again
# A net loses its wire where one of its cells is new, has another footprint or stands elsewhere. Supply nets
# keep theirs.
set changed 0
set vt_swapped 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} continue
  incr changed
  if {[dict exists $routed $name] && [footprint [dict get $routed $name]] eq [footprint $now]} {
    incr vt_swapped
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set nets [$net getName] $net
  }
}
# a net whose sinks moved to a clone of its driver
foreach name $::clock_nets_rewired {
  dict set nets $name [$block findNet $name]
}
# trunk width and spacing
# The deck bars an M6 or M7 wire whose width is an even multiple of the layer's minimum (M6.W.3), and the tree
# stage of r18 gave the trunk and the H twice the minimum width: sign-off's DRC found one M6.W.3 marker on
# the H. Where the rule's width on those layers is such a multiple it becomes three times the minimum.
# The tree stage's rule asks for twice the minimum spacing (64 nm), less than the 72 nm that the LEF's
# spacing table gives a wire of three times the minimum width on M6 and M7; the router kept to the rule, and
# sign-off's routing check found a signal wire 64 nm from the H arm clk_core_arm_2 on M6 (runs r20g and r20m,
# after the whole route of the first ECO round). Where the rule's spacing is below the table's value for the
# rule's width, it becomes that value. Every net on a rule that changes is routed again.
set trunk_nets {}
set tech [ord::get_db_tech]
foreach rule [concat [$block getNonDefaultRules] [$tech getNonDefaultRules]] {
  set widened 0
  foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    if {[$layer_rule getWidth] % (2 * [$layer getWidth]) == 0} {
      $layer_rule setWidth [expr {3 * [$layer getWidth]}]
      set widened 1
    }
    set table_spacing [$layer getSpacing [$layer_rule getWidth]]
    if {[$layer_rule getSpacing] < $table_spacing} {
      $layer_rule setSpacing $table_spacing
      set widened 1
    }
  }
  if {!$widened} continue
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      lappend trunk_nets [$net getName]
      dict set nets [$net getName] $net
    }
  }
}
set removed [expr {[dict size $routed] - ([llength [$block getInsts]] - [llength [lmap inst [$block getInsts] {
  if {[dict exists $routed [$inst getName]]} continue
  set inst
}]])}]
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/${out}_congestion.rpt

# hand-over to the router's session
# The repaired database is written with the changed nets unrouted and their guides, and eco_repair.rpt keeps
# this session's figures. flow/route_eco.sh routes it in a session of its own (flow/eco_detail.tcl), since the
# router needs about 39 GB at this size and this session's timer would sit beside it, and flow/eco_finish.tcl
# then checks antennas, extracts and reports. With nothing changed the routed wires stand, no router runs and
# the router's count is taken from the route stage's report.
file delete $build/${out}_route.todo
write_db $build/${out}_placed.odb
if {[dict size $nets] || [llength $trunk_nets] || $removed} {
  close [open $build/${out}_route.todo w]
} else {
  set violations [lindex [regexp -inline {router violations (\d+)} [read [open $build/$in.rpt]]] 1]
  if {$violations eq ""} {
    error "$in.rpt has no router violation count"
  }
  set file [open $build/${out}_router.rpt w]
  puts $file "router violations $violations"
  close $file
}

set report [open $build/${out}_repair.rpt w]
puts $report "nets renamed that bore an instance's name [llength $renamed][expr {[llength $renamed] ? " ([join $renamed {, }]), route stage database extracted again" : ""}]"
puts $report "ECO round $out on $in[expr {$clock_repair ? "" : ", clock left alone (ECO_CLOCK=0)"}]"
puts $report "before the ECO, route stage parasitics"
puts $report "H arms given a buffer each: [llength $arm_buffers] buffers added"
puts $report "clock nets relieved by driver clones: [llength $clock_buffers] clones added; clock drivers resized: [llength $::clock_drivers_resized]"
puts $report "sram clocks delayed: [llength $sram_buffers] buffers added"
puts $report "registers clocked from higher up their branch: [llength $skew_buffers] buffers added"
puts $report [join $before_lines \n]
puts $report [expr {$repair ? "setup repair [expr {$setup_repaired ? "run" : "left out, worst setup [format %.1f $setup_before] ps"}]" : "repairs left out (ECO_REPAIR=0)"}]
if {$repair} {
  puts $report "legalization [expr {$locked_legalization ? "with [llength $held] routed cells locked" : "with every cell free (locked legalization failed)"}]"
  puts $report "after the repairs, route stage parasitics and estimates on the changed nets"
  puts $report [join [slack_lines] \n]
}
puts $report "cells changed or added $changed (threshold voltage alone, wires kept: $vt_swapped), removed $removed, nets routed again [dict size $nets]"
puts $report "trunk nets whose rule was widened or spaced on M6 and M7: [llength $trunk_nets]"
close $report
puts [exec cat $build/${out}_repair.rpt]
