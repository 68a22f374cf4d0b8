source tests/cases/final_case.tcl

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# the clk_core flop nearest the clock port, taken off the tree and onto the port
# The nearest one is taken so that the wire to it barely loads the root of the tree.
set port [$block findBTerm clk_core]
set root [$port getNet]
lassign [$port getFirstPinLocation] found port_x port_y
set nearest ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  lassign [$pin getAvgXY] found x y
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$nearest ne "" && $distance >= $nearest_distance} continue
  if {[$pin getNet] eq $root || [clock_port [$pin getNet]] ne "clk_core"} continue
  set nearest $pin
  set nearest_distance $distance
}
$nearest disconnect
$nearest connect $root
puts "[[$nearest getInst] getName] clocked from the port"

run_check {skew_ps/clk_core/\S+}
