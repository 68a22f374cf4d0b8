set build $::env(FLOW_BUILD)
set scratch $::env(SCRATCH)
set source_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build/final.odb"}]
file mkdir $scratch
if {[file normalize $scratch] ne [file normalize $build]} {
  exec cp --dereference --force $build/floorplan.odb $scratch/floorplan.odb
}
read_db $source_db
set block [ord::get_db_block]

# Moves the sinks behind a chain of buffers, all placed at one point.
proc delay_chain {sinks count prefix x y} {
  global block
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set net [[lindex $sinks 0] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}

# The check runs on the scratch copy with estimated parasitics. The case passes when the intended check
# misses, and then exits with 1 like the check.
proc run_check {intended} {
  global scratch
  write_db $scratch/final.odb
  if {[info exists ::env(CASE_WRITE_ONLY)]} {
    exit 0
  }
  set status [catch {
    exec env FLOW_BUILD=$scratch FINAL_DB=$scratch/final.odb openroad -no_init -no_splash -exit flow/check_final.tcl 2>@1
  } output]
  set seen 0
  foreach line [split $output \n] {
    if {![regexp {^(check|note|info) } $line]} continue
    puts $line
    if {[regexp "^check $intended \\S+ \\S+ MISS\$" $line]} {
      set seen 1
    }
  }
  puts "case $intended: [expr {$seen ? "missed as intended" : "not missed"}], check_final.tcl exit [expr {$status ? 1 : 0}]"
  exit $seen
}
