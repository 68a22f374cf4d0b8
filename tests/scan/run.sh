#!/bin/bash
# shift a pseudo-random pattern through every scan chain of the netlist and check it at scan_out
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${FLOW_BUILD:-build/biau}
netlist=${SCAN_NETLIST:-$build/final.v}
order=${SCAN_ORDER:-$build/scan_chains.order}
work=${SCAN_WORK:-build/scan}
seed=${SCAN_SEED:-1}
bench=$PWD/tests/scan/scan_bench.py

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"
echo "netlist $netlist"
echo "order   $order"

python3 "$bench" prepare "$netlist" "$order" "$work" "$seed" || fail "cannot build the scan testbench"

iverilog -g2012 -o "$work/scan.vvp" -s biau_scan_tb "$work/biau_scan_tb.v" "$netlist" \
  "$work/cells.v" "$work/icg_cells.v" models/fakeram_256x128.v models/fakeram7_64x256.v \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "testbench does not compile"; }

(cd "$work" && vvp -n scan.vvp > simulation.log 2>&1) || { tail -20 "$work/simulation.log"; fail "simulation stopped"; }

python3 "$bench" check "$work" || { echo "SCAN FAIL"; exit 1; }
echo "SCAN PASS"
