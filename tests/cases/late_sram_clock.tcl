source tests/cases/final_case.tcl

# one sram clock pin behind a chain of buffers
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  delay_chain [list $pin] 4 late_sram_clock $x $y
  puts "[$inst getName] clock delayed"
  break
}

run_check {lead_ps/\S+}
