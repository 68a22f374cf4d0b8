source tests/cases/final_case.tcl

# clk_core tree behind a chain of buffers at the clock port
set port [$block findBTerm clk_core]
set sinks [lmap iterm [[$port getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
lassign [$port getFirstPinLocation] found x y
delay_chain $sinks 24 delayed_root $x $y

run_check {insertion_delay_ps/clk_core/\S+}
