# Detailed routing of an ECO on a routed database, shared by the block's ECO stage and the kit update's.
# The router can stop early on a pin without an access point (DRT-1231) on a net that the ECO did not touch;
# the nets named in its message then lose their wires too and the router runs once more. Any other error,
# or a DRT-1231 message that names no net of the block, stops the stage. Returns the nets so freed.
proc route_eco_nets {block drc_file args} {
  if {![catch {detailed_route -output_drc $drc_file -verbose 1 {*}$args} message]} {
    return {}
  }
  set stuck {}
  foreach {-> inst_name pin_name} [regexp -all -inline {for ([^ /]+)/([^ .(]+)} $message] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set stuck [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  foreach {-> net_name} [regexp -all -inline {on net ([^ .]+)} $message] {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set stuck $net_name $net
    }
  }
  if {![string match *DRT-1231* $message] || [dict size $stuck] == 0} {
    error $message
  }
  puts "router stopped on pins without access points ($message); routing again without the wires of\
    [join [dict keys $stuck] {, }]"
  global_route -start_incremental
  dict for {name net} $stuck {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_file -verbose 1 {*}$args
  return [dict keys $stuck]
}
