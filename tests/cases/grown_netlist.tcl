source tests/cases/final_case.tcl

# floorplan with 4% of the core added as unplaced flops
# The final database is left as it is, so only the utilization at the floorplan moves.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $scratch/floorplan.odb
set floorplan_block [[$floorplan getChip] getBlock]
set master [$floorplan findMaster DFFHQNx3_ASAP7_75t_L]
set core [$floorplan_block getCoreArea]
set count [expr {int(ceil(0.04 * double([$core dx]) * [$core dy] / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $floorplan_block $master added_flop_$index
}
odb::write_db $floorplan $scratch/floorplan.odb
puts "added $count flops to the floorplan"

run_check utilization_floorplan_pct
