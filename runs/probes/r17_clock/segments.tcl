# clk_core insertion delay by segment at one corner
# DB is a database after the tree; SPEF, when given, replaces the placement estimate.
source flow/setup.tcl
read_db $::env(DB)
read_libraries
set ::clock_tree_built 1
read_constraints
set_parasitics
set corner $::env(CORNER)
if {[info exists ::env(SPEF)]} {
  read_spef -corner $corner $::env(SPEF)
} else {
  # The stage estimates clock wires on M5. Without this the platform's 51 ohm/um stands, and the register
  # tree's long leaf wires read up to 80 ps later than in the stage's own report.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc arrival {pin} {
  global corner
  set side [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  return [get_property [get_pins -quiet $pin] $side]
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc line {label values} {
  if {![llength $values]} {
    puts [format "%-34s %6d" $label 0]
    return
  }
  puts [format "%-34s %6d %8.1f %8.1f %8.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

# clock buffers in front of the gates
# Each buffer reached from the clk_core port through buffers alone, with its arrival and its depth.
set port_net [[$block findBTerm clk_core] getNet]
set level 0
set nets [list $port_net]
set ungated_buffers {}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      lappend ungated_buffers [list $level [$inst getName]]
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  set nets $next
  incr level
}

puts [format "%-34s %6s %8s %8s %8s" segment count min mean max]
foreach name {clk_core_port_buffer clk_core_centre_buffer clkbuf_0_clk_core} {
  if {[$block findInst $name] ne "NULL"} {
    line "$name output" [list [arrival $name/Y]]
  }
}
foreach pattern {clk_core_quadrant_buffer_* clk_core_tap_buffer_* clk_core_arm_buffer_* clkbuf_0_clk_core_arm_*} {
  set names [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    $inst getName
  }]
  if {[llength $names]} {
    line "[string trimright $pattern _*] outputs" [lmap name $names {arrival $name/Y}]
  }
}

# gates on clk_core and their flops
set gate_in {}
set gated_names {}
set gate_delay {}
set below_gate {}
set gated_flops {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clocks [lmap clock [get_property [get_pins $name/CLK] clocks] {get_name $clock}]
  if {"clk_core" ni $clocks} continue
  set clock [arrival "$name/CLK"]
  set output [arrival "$name/GCLK"]
  lappend gate_in $clock
  lappend gate_delay [expr {$output - $clock}]
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins "$name/GCLK"]] -filter "direction == input"] {
    set sinks [list $pin]
    set cell [get_cells -of_objects $pin]
    if {[string match BUF* [get_property $cell ref_name]]} {
      set sinks [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
    }
    foreach sink $sinks {
      if {[string match */CLK [get_full_name $sink]] && [string match SDF* [get_property [get_cells -of_objects $sink] ref_name]]} {
        set at [arrival [get_full_name $sink]]
        lappend below_gate [expr {$at - $output}]
        lappend gated_flops $at
        dict set gated_names [get_full_name $sink] 1
      }
    }
  }
}
line "gate CLK" $gate_in
line "gate CLK to GCLK" $gate_delay
line "gate GCLK to flop" $below_gate
line "gated flops" $gated_flops

# free flops and their last buffer
set free_flops {}
set leaf_wire {}
foreach pin [all_registers -clock clk_core -clock_pins -edge_triggered] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
  if {[dict exists $gated_names [get_full_name $pin]]} continue
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set at [arrival [get_full_name $pin]]
  lappend free_flops $at
  lappend leaf_wire [expr {$at - [arrival "[[$driver getInst] getName]/Y"]}]
}
line "free flops" $free_flops
line "free leaf buffer output to flop" $leaf_wire

# srams
set sram_pins [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  string cat [$inst getName] /clk
}]
line "sram clock pins" [lmap pin $sram_pins {arrival $pin}]

# every register and sram clock pin
set all [lmap pin [all_registers -clock clk_core -clock_pins -edge_triggered] {arrival [get_full_name $pin]}]
line "all clk_core sinks" $all
puts [format "skew %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
report_clock_latency -clocks clk_core -scenes $corner
