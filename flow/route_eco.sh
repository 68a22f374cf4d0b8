#!/bin/sh
# Detailed routing of an ECO (flow/eco_detail.tcl), started again while the router stops on pins without
# access points, at most six attempts in all (run r20g's second round needed three: it stopped on the scan
# enable pin of one flop and on the data pin of another). Usage: route_eco.sh IN OUT DRC FREE REPORT LOG THREADS
# The list of freed nets starts empty for each new input.
set -u
[ $# -eq 7 ] || { echo "usage: $0 IN OUT DRC FREE REPORT LOG THREADS" >&2; exit 2; }
export FLOW_BUILD=${FLOW_BUILD:-$(dirname "$1")}
rm -f "$4" "$5"
attempt=1
while :; do
  ECO_DETAIL_IN=$1 ECO_DETAIL_OUT=$2 ECO_DETAIL_DRC=$3 ECO_DETAIL_FREE=$4 ECO_DETAIL_REPORT=$5 \
    openroad -no_init -no_splash -exit -threads "$7" -log "$6.$attempt" flow/eco_detail.tcl
  status=$?
  [ $status -eq 0 ] && [ -f "$5" ] && exit 0
  if [ $status -ne 3 ] || [ $attempt -eq 6 ]; then
    echo "ECO detailed routing failed (attempt $attempt, exit status $status)" >&2
    exit 1
  fi
  attempt=$((attempt + 1))
done
