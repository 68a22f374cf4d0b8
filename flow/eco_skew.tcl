# Useful skew for launch flops that the clock tree clocks late
# On r18e every failing setup path at SS (104 endpoints, -45.9 ps) started at one flop, sf.order_valid, whose
# clock came through a level buffer about 100 um away (clkbuf_2_1_0_clk_core_quadrant_2_regs) and reached
# it at 389.0 ps, while the conflict table's line gates that it feeds were clocked at 275 ps. The paths into
# the flop had 101.8 ps to spare, and setup repair can not shorten a path that the clock skew loses
# (RSZ-0075 on its driver, repair stopped at -43.9 ps in the kit update's first run on r18e).
#
# For each register that launches a failing setup path at SS, the clock is taken from higher up its own branch
# of the tree: a new clock buffer beside the register, fed from the output of an earlier buffer of the same
# branch, drives the register's clock pin. Only buffers are skipped, never a clock gate or an inverter, so the
# register sees the same clock, earlier. The advance is what the worst path from the register needs plus a
# margin, and at most what its own inputs can give up less the same margin; a register whose inputs have less
# than the smallest useful advance to spare is left alone. Hold at its fanout is repaired afterwards by the
# stage's hold repair. Returns the buffers added; each is reported on the channel given.
proc clock_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  set port [get_property [sta::find_pin [get_property [lindex [get_property $pin clocks] 0] name]] arrival_max_rise]
  return [expr {$value - $port}]
}

proc advance_launch_clocks {channel {margin 25.0} {least 15.0} {buffer_allowance 35.0} {passes 4}} {
  set added {}
  set advanced {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set new [advance_launch_clocks_pass $channel $margin $least $buffer_allowance advanced]
    puts $channel [format "skew pass %d: %d registers advanced, setup at SS %.1f ps" $pass [llength $new] \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
    if {![llength $new]} break
    lappend added {*}$new
  }
  return $added
}

# One pass: registers named in the variable that advanced_name gives have been advanced already and are left
# alone, since a second buffer would leave the first one driving nothing.
proc advance_launch_clocks_pass {channel margin least buffer_allowance advanced_name} {
  upvar $advanced_name advanced
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # the worst path from each register that launches a failing setup path at SS
  # The paths' own properties are read first: reading pin properties in between spoils the paths (a crash in
  # Properties::getProperty on r18e). A path starts at the register's output pin.
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
    lappend starts [list [get_full_name [get_property $path startpoint]] [get_property $path slack]]
  }
  set worst {}
  foreach start $starts {
    lassign $start pin_name slack
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    set name [$inst getName]
    if {[$inst isBlock]} continue
    set clock_pin ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      if {[get_property $input is_register_clock]} {
        set clock_pin $input
      }
    }
    if {$clock_pin eq "" || [dict exists $advanced $name]} continue
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} {
      dict set worst $name [list $slack $clock_pin $cell]
    }
  }
  set added {}
  foreach name [dict keys $worst] {
    lassign [dict get $worst $name] out_slack clock_pin cell
    set inst [$block findInst $name]
    # what the register's own inputs can give up
    set in_slack inf
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {$pin eq $clock_pin} continue
      set value [get_property $pin slack_max]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        set in_slack [expr {min($in_slack, $value)}]
      }
    }
    set advance [expr {min(-$out_slack + $margin, $in_slack - $margin)}]
    if {$advance < $least} {
      puts $channel [format "skew %s: launches %.1f ps, inputs have %.1f ps: left alone" $name $out_slack $in_slack]
      dict set advanced $name ""
      continue
    }
    set arrival [clock_arrival $clock_pin]
    # up the register's branch through buffers only
    set iterm [$inst findITerm [get_property $clock_pin lib_pin_name]]
    set net [$iterm getNet]
    set chosen ""
    while {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      if {![string match BUF* $master]} break
      set input [$driver_inst findITerm A]
      if {$input eq "NULL"} break
      set up [$input getNet]
      if {$up eq "NULL"} break
      set up_driver [$up getFirstOutput]
      if {$up_driver eq "NULL"} break
      set up_arrival [clock_arrival [sta::find_pin "[[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]"]]
      if {$up_arrival eq ""} break
      set net $up
      if {$up_arrival + $buffer_allowance <= $arrival - $advance} {
        set chosen [list $up $up_arrival]
        break
      }
    }
    if {$chosen eq ""} {
      puts $channel [format "skew %s: launches %.1f ps, clocked at %.1f ps: no earlier buffer of its branch is early enough" \
        $name $out_slack $arrival]
      dict set advanced $name ""
      continue
    }
    lassign $chosen up up_arrival
    lassign [$inst getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set old_net [$iterm getNet]
    set stem [regsub -all {[^A-Za-z0-9_]} $name _]
    # insert_buffer may number the names that it is given, so the buffer is found as the clock pin's driver
    insert_buffer -load_pins [list $clock_pin] -buffer_cell BUFx12f_ASAP7_75t_SL -location $location \
      -buffer_name ${stem}_skew_buffer -net_name ${stem}_skew_clock
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set buffer_name [$buffer getName]
    if {[[$buffer findITerm A] getNet] ne $old_net || [$buffer getMaster] ne [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]} {
      error "skew $name: the buffer inserted at its clock pin is not where it should be"
    }
    disconnect_pin [$old_net getName] $buffer_name/A
    connect_pin [$up getName] $buffer_name/A
    if {[[$buffer findITerm A] getNet] ne $up} {
      error "skew $name: $buffer_name/A is not on [$up getName]"
    }
    lappend added $buffer_name
    dict set advanced $name $buffer_name
    puts $channel [format "skew %s: launches %.1f ps, inputs have %.1f ps, clocked at %.1f ps; advanced %.1f ps: %s fed from %s (driver at %.1f ps)" \
      $name $out_slack $in_slack $arrival $advance $buffer_name [$up getName] $up_arrival]
  }
  return $added
}

# Sram clocks that come earliest of the block
# Each sram's clock buffer hangs on the tap that brings its pin about 40 ps before the flops that feed it
# (flow/cts.tcl), which can make the srams the earliest sinks: on r23b's route stage database the two of
# sf.bank[2] came at 279.3 and 279.8 ps at SS, 6.8 ps before any flop and 101.1 ps before the latest one.
# An sram clock pin that comes more than skew (ps) before the latest register clock pin of its clock at SS,
# and before every flop's clock pin, gets a BUFx12 of its own beside its clock buffer, between that buffer
# and the pin, one stage later (on r23c 13 ps at SS), since only then does it set the skew. Hold at the
# macro's inputs is repaired afterwards by the stage's hold repair. Returns the buffers added; each is
# reported on the channel given.
proc delay_early_sram_clocks {channel skew} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latest -inf
  set earliest_flop inf
  foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} continue
    set latest [expr {max($latest, $arrival)}]
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set earliest_flop [expr {min($earliest_flop, $arrival)}]
    }
  }
  set early [expr {min($latest - $skew, $earliest_flop)}]
  puts $channel [format "sram clocks: latest register clock pin at %.1f ps, earliest flop at %.1f ps, srams earlier than %.1f ps are delayed" \
    $latest $earliest_flop $early]
  set early_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrival [clock_arrival $pin]
    if {$arrival eq "" || $arrival >= $early} continue
    lappend early_pins [list $inst $iterm $pin $arrival]
  }
  set added {}
  set index 0
  foreach entry $early_pins {
    lassign $entry inst iterm pin arrival
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    while {[$block findInst sram_clock_delay_$index] ne "NULL" || [$block findNet sram_clock_delayed_$index] ne "NULL"} {
      incr index
    }
    set old_net [$iterm getNet]
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx12_ASAP7_75t_SL \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_clock_delay_$index -net_name sram_clock_delayed_$index
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {[[$buffer findITerm A] getNet] ne $old_net} {
      error "sram [$inst getName]: the buffer inserted at its clock pin is not where it should be"
    }
    lappend added [$buffer getName]
    puts $channel [format "sram %s: clock at %.1f ps, earlier than %.1f ps: %s inserted beside %s" [$inst getName] \
      $arrival $early [$buffer getName] [[$driver getInst] getName]]
    incr index
  }
  return $added
}
