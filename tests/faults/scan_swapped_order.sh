#!/bin/bash
# swap two neighbouring flops of chain 3 in the scan order file, in place
set -euo pipefail
cd "$(dirname "$0")/../.."

order=${SCAN_ORDER:-${FLOW_BUILD:-build/biau}/scan_chains.order}
awk -v first=100 '
  $1 == 3 && $2 == first     { a = NR; name_a = $3; flag_a = $4 }
  $1 == 3 && $2 == first + 1 { b = NR; name_b = $3; flag_b = $4 }
  { line[NR] = $0 }
  END {
    if (!a || !b) { print "chain 3 has no positions " first " and " first + 1 > "/dev/stderr"; exit 1 }
    line[a] = "3 " first " " name_b " " flag_a
    line[b] = "3 " first + 1 " " name_a " " flag_b
    for (i = 1; i <= NR; i++) print line[i]
  }' "$order" > "$order.swapped"
mv "$order.swapped" "$order"
