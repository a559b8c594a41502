#!/usr/bin/env bash
# usage: tests/probes/sweep_hb_transit.sh CASES   (one line of plusargs per run)
set -u
cd "$(dirname "$0")/../.."

cases=$1
out=build/transit/$(basename "$cases" .args)
rm -rf "$out"
mkdir -p "$out"
tests/probes/run_hb_transit.sh +cycles=10 > /dev/null || { echo "transit sweep: build failed"; exit 1; }

# RUNS
number=0
while read -r line; do
  [ -z "$line" ] && continue
  number=$((number + 1))
  echo "$number $line"
done < "$cases" | xargs -P "${PROBE_JOBS:-4}" -L 1 sh -c \
  'n=$0; echo "$*" > '"$out"'/run$n.log; build/transit/verilator_32/Vhb_transit_tb "$@" | grep -v "^- " >> '"$out"'/run$n.log'

python3 tests/probes/transit_summary.py "$out"
