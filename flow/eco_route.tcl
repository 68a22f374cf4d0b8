# Detailed routing of an ECO on a routed database, shared by the block's ECO stage and the kit update's.
# The router can stop on a pin without an access point (DRT-1231, "Pin INSTANCE/PIN does not have access
# point") on a net that the ECO did not touch, as r18's ECO did on a scan enable pin. The Tcl error gives only
# the message's number, so the router's output is kept while it runs and the pins are read from it. Their nets
# then lose their wires too and the router runs again, at most three times in all. Any other error, or a
# DRT-1231 that names no pin of the block, stops the stage. Returns the nets so freed.
proc route_eco_nets {block drc_file args} {
  set freed {}
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -verbose 1 {*}$args} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $freed
    }
    set stuck {}
    foreach {-> inst_name pin_name} [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $output] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set stuck [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {![string match *1231* $message] || [dict size $stuck] == 0 || $attempt == 3} {
      error "detailed routing stopped: $message"
    }
    puts "router stopped on pins without access points; routing again without the wires of\
      [join [dict keys $stuck] {, }]"
    global_route -start_incremental
    dict for {name net} $stuck {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend freed $name
    }
    global_route -end_incremental
  }
}
