source flow/setup.tcl
source flow/corner_libraries.tcl

set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build/final.odb"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : ""}]
set clocks [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : 1}]
set misses 0

# One line for every figure. A figure that cannot be measured prints "none" and counts as a miss.
proc verdict {name value limit ok} {
  global misses
  puts "check $name $value $limit [expr {$ok ? "met" : "MISS"}]"
  if {!$ok} {
    incr misses
  }
}

proc unmeasured {name limit reason} {
  puts "note $name: $reason"
  verdict $name none $limit 0
}

proc finish {} {
  global misses corner
  if {$misses} {
    puts "[string trim "$corner $misses"] checks missed"
    exit 1
  }
  puts "[string trim "$corner all"] checks met"
  exit 0
}

proc area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Fillers and taps are recognized by their LEF class as well as by name.
proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL)} [$master getName]]}]
}

if {![file exists $final_db]} {
  puts "note no database at $final_db"
  foreach {name limit} {aspect 1.4+-2% utilization_floorplan_pct 53+-1 slvt_share_pct <=28 clock_trees all} {
    unmeasured $name $limit "no database"
  }
  finish
}
read_db $final_db
set block [ord::get_db_block]
set memories [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]

if {$corner eq ""} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]

  # outline
  set aspect [expr {$height / $width}]
  verdict aspect [format %.4f $aspect] 1.4+-2% [expr {abs($aspect / 1.4 - 1) <= 0.02}]
  puts [format "info core_um %.3f x %.3f" $width $height]

  # utilization at the floorplan
  # The synthesized cells and the macros are read from the floorplan database, before any cell was added or
  # resized, and set against the final core. A floorplan of another outline gives no figure.
  set floorplan_db $build/floorplan.odb
  if {![file exists $floorplan_db]} {
    unmeasured utilization_floorplan_pct 53+-1 "no floorplan database at $floorplan_db"
  } else {
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan $floorplan_db
    set floorplan_block [[$floorplan getChip] getBlock]
    set used 0.0
    foreach inst [$floorplan_block getInsts] {
      if {[physical_only [$inst getMaster]]} continue
      set used [expr {$used + [area [$inst getMaster]]}]
    }
    set floorplan_core [$floorplan_block getCoreArea]
    set utilization [expr {100.0 * $used / ($width * $height)}]
    if {[$floorplan_core dx] != [$core dx] || [$floorplan_core dy] != [$core dy]} {
      puts [format "note utilization_floorplan_pct: the floorplan core is %.3f x %.3f um, the final core %.3f x %.3f um" \
        [expr {[$floorplan_core dx] / double($dbu)}] [expr {[$floorplan_core dy] / double($dbu)}] $width $height]
      verdict utilization_floorplan_pct [format %.2f $utilization] 53+-1 0
    } else {
      verdict utilization_floorplan_pct [format %.2f $utilization] 53+-1 [expr {abs($utilization - 53.0) <= 1.0}]
    }
  }

  # cell counts
  set cells 0
  set slvt 0
  set cell_area 0.0
  set slvt_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [area $master]}]
      continue
    }
    if {[physical_only $master]} continue
    incr cells
    set cell_area [expr {$cell_area + [area $master]}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
      set slvt_area [expr {$slvt_area + [area $master]}]
    }
  }
  puts [format "info utilization_final_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

  # slvt share
  if {$cells == 0} {
    unmeasured slvt_share_pct <=28 "no standard cells in $final_db"
  } else {
    verdict slvt_share_pct [format %.2f [expr {100.0 * $slvt / $cells}]] <=28 [expr {$slvt <= 0.28 * $cells}]
    puts [format "info slvt_cells %d of %d, %.2f%% of their area" $slvt $cells [expr {100.0 * $slvt_area / $cell_area}]]
  }

  # A planted fault of the outline or SLVT share leaves the clock trees out with CHECK_CLOCKS=0.
  if {!$clocks} {
    puts "note clock trees not checked (CHECK_CLOCKS=0)"
    finish
  }

  # clock trees, one session for each corner
  # OpenSTA mixes the latencies of several corners in one session, so each corner is timed in an openroad of
  # its own. The three run side by side on one thread each, and a session that ends without its closing line
  # counts as a miss.
  proc collect {channel corner log} {
    global pending results
    while {[gets $channel line] >= 0} {
      puts $log $line
      if {[regexp {^(check|note|info) } $line] || [regexp "^$corner (all checks met|\\d+ checks missed)\$" $line]} {
        dict lappend results $corner $line
      }
    }
    if {[eof $channel]} {
      fconfigure $channel -blocking 1
      catch {close $channel}
      close $log
      incr pending -1
    }
  }
  set script [file normalize [info script]]
  set results {}
  set pending 0
  foreach corner_name {slow typical fast} {
    dict set results $corner_name {}
    set log [open $build/check_final_$corner_name.log w]
    set channel [open |[list env FINAL_DB=$final_db CHECK_CORNER=$corner_name openroad -no_init -no_splash -exit -threads 1 $script 2>@1] r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list collect $channel $corner_name $log]
    incr pending
  }
  while {$pending} {
    vwait pending
  }
  foreach corner_name {slow typical fast} {
    set finished 0
    foreach line [dict get $results $corner_name] {
      if {[string match "$corner_name *" $line]} {
        set finished 1
        continue
      }
      puts $line
      if {[regexp {^check .* MISS$} $line]} {
        incr misses
      }
    }
    if {!$finished} {
      unmeasured clock_trees/$corner_name all "the $corner_name session stopped, see $build/check_final_$corner_name.log"
    }
  }
  finish
}

# libraries of one corner
# The same cells as flow/setup.tcl reads, taken at SS, TT or FF. The SRAM views are typical only.
read_corner_libraries $corner

# parasitics
# The routed database's extraction; without it the check cannot judge the routed clock and fails.
if {![file exists $build/final.spef]} {
  error "no $build/final.spef: the routed database's parasitics are missing"
}
read_spef $build/final.spef

set clock_tree_built 1
read_sdc constraints/func.sdc

# Arrivals are the late ones, with the derates of the constraints, and count from the clock port.
proc arrival {pin clock} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return [expr {$value - [get_property [sta::find_pin $clock] arrival_max_rise]}]
}

# The macros count among the registers of the timer. They are left out here and taken from the database, so
# that a macro off the tree is seen.
proc register_clock_pins {clock} {
  return [lmap pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    set pin
  }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc printable {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# sram clock pins
set sram_pins {}
set detached {}
foreach inst $memories {
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] eq "NULL"} {
    lappend detached "[printable $inst] unconnected"
    continue
  }
  set pin [sta_pin $iterm]
  if {[arrival $pin clk_core] eq ""} {
    lappend detached "[printable $inst] without a clk_core arrival"
    continue
  }
  dict set sram_pins $inst $pin
}

if {[llength $memories] != 10} {
  lappend detached "[llength $memories] sram macros in the database instead of ten"
}

# insertion delay and skew
foreach clock {clk_core clk_fabric} {
  set pins [register_clock_pins $clock]
  set times [lmap pin $pins {arrival $pin $clock}]
  set missing [expr {[llength $times] - [llength [lsearch -all -inline -not -exact $times ""]]}]
  set times [lsearch -all -inline -not -exact $times ""]
  set reasons {}
  if {$clock eq "clk_core"} {
    foreach pin [dict values $sram_pins] {
      lappend times [arrival $pin $clock]
    }
    if {[llength $detached]} {
      lappend reasons "sram clock pins off the tree: [join $detached {, }]"
    }
  }
  if {$missing} {
    lappend reasons "$missing register clock pins have no arrival"
  }
  if {![llength $times]} {
    lappend reasons "no clock pins reached"
    unmeasured insertion_delay_ps/$clock/$corner <=350 [join $reasons {; }]
    unmeasured skew_ps/$clock/$corner <=80 [join $reasons {; }]
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "info sinks/%s/%s %d, arrival min %.1f mean %.1f max %.1f ps" $clock $corner [llength $times] $low [mean $times] $high]
  foreach reason $reasons {
    puts "note $clock/$corner: $reason"
  }
  set whole [expr {![llength $reasons]}]
  verdict insertion_delay_ps/$clock/$corner [format %.1f $high] <=350 [expr {$whole && $high <= 350}]
  verdict skew_ps/$clock/$corner [format %.1f [expr {$high - $low}]] <=80 [expr {$whole && $high - $low <= 80}]
}

# sram lead over the flops that feed it
# The feeding flops are the registers in the fan-in of the macro's data, address and control pins. The
# target is a lead of about 40 ps, and only a lead that is not positive misses.
set register_clock_pins {}
foreach pin [register_clock_pins clk_core] {
  dict set register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
foreach inst $memories {
  set name lead_ps/[printable $inst]/$corner
  if {![dict exists $sram_pins $inst]} {
    unmeasured $name >0 "the clock pin is off the tree"
    continue
  }
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
    sta_pin $iterm
  }]
  set feeders {}
  if {[llength $inputs]} {
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      set owner [get_full_name [get_cells -of_objects $start]]
      if {[dict exists $register_clock_pins $owner]} {
        dict set feeders $owner [dict get $register_clock_pins $owner]
      }
    }
  }
  if {![dict size $feeders]} {
    unmeasured $name >0 "no clk_core flop feeds the macro"
    continue
  }
  set flop_times [lsearch -all -inline -not -exact [lmap pin [dict values $feeders] {arrival $pin clk_core}] ""]
  if {![llength $flop_times]} {
    unmeasured $name >0 "no clock arrival at the flops that feed the macro"
    continue
  }
  set flops [mean $flop_times]
  set sram [arrival [dict get $sram_pins $inst] clk_core]
  puts [format "info sram/%s/%s clock %.1f ps, %d feeding flops at %.1f ps" [printable $inst] $corner $sram [dict size $feeders] $flops]
  verdict $name [format %.1f [expr {$flops - $sram}]] >0 [expr {$flops - $sram > 0}]
}

finish
