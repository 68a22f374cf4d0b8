#!/bin/bash
# tests/eco/replace.sh SOURCE_DB SCRATCH_FOLDER
# Repairs and detailed routing are left out (the first session of the stage only, which writes eco_placed.odb),
# and it still takes about 15 minutes at 87,000 cells.
set -uo pipefail
cd "$(dirname "$0")/../.."
source_db=$1
scratch=$2
mkdir -p "$scratch"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

SOURCE_DB=$source_db SCRATCH=$scratch openroad -no_init -no_splash -exit tests/eco/banned_swap.tcl \
  > "$scratch/banned_swap.log" 2>&1 || { echo "REPLACE FAIL: the start database was not written"; exit 1; }
grep '^swapped ' "$scratch/banned_swap.log"
tclsh eco/rules.tcl "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" "$scratch/eco.rules"
FLOW_BUILD=$(realpath "$scratch") ECO_REPAIR=0 ECO_ROUTE=0 openroad -no_init -no_splash -exit -threads 4 \
  -log "$scratch/kit_update.log" eco/kit_update.tcl > /dev/null 2>&1
swapped=$(grep -c '^swapped ' "$scratch/banned_swap.log")
replaced=$(grep -c '^replaced ' "$scratch/eco.rpt" 2>/dev/null)
grep -E '^(replaced|banned instances)' "$scratch/eco.rpt"
FLOW_BUILD=$(realpath "$scratch") FINAL_DB=$scratch/eco_placed.odb openroad -no_init -no_splash -exit eco/check_eco.tcl \
  > "$scratch/check_eco.log" 2>&1
grep -E '^(check|note) ' "$scratch/check_eco.log"
left=$(sed -n 's/^check banned_cells \([0-9]*\) .*/\1/p' "$scratch/check_eco.log")
if [ "$swapped" -eq 4 ] && [ "${replaced:-0}" -eq 4 ] && [ "$left" = 0 ]; then
  echo "REPLACE PASS"
else
  echo "REPLACE FAIL: $swapped swapped, ${replaced:-0} replaced, ${left:-no count} banned left"
  exit 1
fi
