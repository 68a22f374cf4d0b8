source flow/setup.tcl

# Detailed routing of an ECO, in a session of its own, for the block's ECO stage and the kit update's.
# ECO_DETAIL_IN is the repaired database with the changed nets unrouted and their guides written; the routed
# database goes to ECO_DETAIL_OUT, the router's markers to ECO_DETAIL_DRC and its count, with the nets freed,
# to ECO_DETAIL_REPORT.
# The router can stop on a pin without an access point (DRT-1231, "Pin INSTANCE/PIN does not have access
# point") on a net that the ECO did not touch, as r18's ECO did on a scan enable pin. Routing again in the
# same session then left about seven times the violations of the first attempt in its first iteration (r18,
# runs/r18_slot_gate_tree.rst), so this session reads the stopped pins' nets from the router's output, adds
# them to the list in ECO_DETAIL_FREE and ends with exit status 3; flow/route_eco.sh then starts it again on the
# same input, and the nets listed there lose their wires before routing. Any other error stops the session.
foreach name {ECO_DETAIL_IN ECO_DETAIL_OUT ECO_DETAIL_DRC ECO_DETAIL_FREE ECO_DETAIL_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(ECO_DETAIL_IN)
# the route stage's layers, without its RC values, which need a library's units
set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count [ord::thread_count]
set block [ord::get_db_block]

set freed {}
if {[file exists $::env(ECO_DETAIL_FREE)]} {
  set file [open $::env(ECO_DETAIL_FREE)]
  set freed [lsort -unique [split [string trim [read $file]] \n]]
  close $file
}
foreach name $freed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name of $::env(ECO_DETAIL_FREE) is not in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $freed]} {
  puts "routing without the wires of [llength $freed] nets whose pins had no access point: [join $freed {, }]"
}
# ECO_DETAIL_REROUTE=1 takes the wires off every signal and clock net, keeping their guides, so that the router
# works as the route stage's does from a global route. On r18e the incremental router stopped three times on
# pins without access points of flops that the ECO had not touched, twice in its third iteration after 52
# minutes (runs/r18e_block_eco.rst), while the route stage itself had routed the same cells to the end.
set rerouted 0
if {[info exists ::env(ECO_DETAIL_REROUTE)] && $::env(ECO_DETAIL_REROUTE) eq "1"} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "routing every net again from its guides: wires of $rerouted nets taken off (ECO_DETAIL_REROUTE=1)"
}

# ROUTE_END_ITER bounds this router as it does the route stage's.
set end_iter {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  set end_iter [list -droute_end_iter $::env(ROUTE_END_ITER)]
}
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(ECO_DETAIL_DRC) -verbose 1 {*}$end_iter} message]
set output [utl::teeStringEnd]
if {$failed} {
  set stuck {}
  foreach {-> inst_name pin_name} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $output] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend stuck [[$iterm getNet] getName]
    }
  }
  set stuck [lsort -unique $stuck]
  if {![string match *1231* $message] || [llength $stuck] == 0} {
    error "detailed routing stopped: $message"
  }
  set new {}
  foreach name $stuck {
    if {$name ni $freed} {
      lappend new $name
    }
  }
  if {[llength $new] == 0} {
    error "detailed routing stopped again on pins whose nets were already freed: [join $stuck {, }]"
  }
  set file [open $::env(ECO_DETAIL_FREE) a]
  puts $file [join $new \n]
  close $file
  puts "router stopped on pins without access points; nets to free for the next attempt: [join $new {, }]"
  exit 3
}
set violations [drt::detailed_route_num_drvs]
write_db $::env(ECO_DETAIL_OUT)
set report [open $::env(ECO_DETAIL_REPORT) w]
puts $report "router violations $violations"
if {[llength $freed]} {
  puts $report "pins without access points: wires of [join $freed {, }] routed again"
}
if {$rerouted} {
  puts $report "every net routed again from its guides (ECO_DETAIL_REROUTE=1): $rerouted nets"
}
close $report
