source tests/cases/final_case.tcl

# core 10% lower, die and cells left in place
set core [$block getCoreArea]
set top [expr {[$core yMin] + int(0.9 * [$core dy])}]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] $top]

run_check aspect
