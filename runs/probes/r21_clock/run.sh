#!/bin/sh
# usage: run.sh VARIANT SCAN_CHAINS_ODB [NAME=VALUE ...]
# Runs the probe copy of the tree stage (make_probe.py) on a copy of the scan stage's database in
# /var/cache/biau/ctsprobe21/VARIANT, then the segment report of runs/probes/r17_clock/segments.tcl at SS.
set -e
cd "$(dirname "$0")/../../.."
variant=$1
input=$2
shift 2
base=/var/cache/biau/ctsprobe21/$variant
mkdir -p $base
cp "$input" $base/scan_chains.odb
python3 runs/probes/r21_clock/${PROBE_SCRIPT:-make_probe.py} flow/cts.tcl $base/cts_probe.tcl
env "$@" FLOW_BUILD=$base openroad -no_init -no_splash -exit -threads 4 -log $base/cts.log $base/cts_probe.tcl \
  > $base/cts.out 2>&1
DB=$base/cts_tree.odb CORNER=slow FLOW_BUILD=$base openroad -no_init -no_splash -exit -threads 4 \
  runs/probes/r17_clock/segments.tcl > $base/segments_slow.txt 2>&1
