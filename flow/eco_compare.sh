#!/usr/bin/env bash
set -euo pipefail
start=$1
eco=$2
start_files=$3
new_files=$4

# GENERIC NETLISTS
mkdir -p $eco/generic_start $eco/generic_new
BUILD_DIR=$eco/generic_start RTL_FILES="$start_files" yosys -c flow/eco_generic.tcl > $eco/logs/7_0_generic_start.log 2>&1 &
start_pid=$!
BUILD_DIR=$eco/generic_new RTL_FILES="$new_files" yosys -c flow/eco_generic.tcl > $eco/logs/7_0_generic_new.log 2>&1 &
new_pid=$!
wait $start_pid || { tail -20 $eco/logs/7_0_generic_start.log; exit 1; }
wait $new_pid || { tail -20 $eco/logs/7_0_generic_new.log; exit 1; }

# EQUIVALENCE OF THE NEXT STATES
mkdir -p $eco/equiv
START_GENERIC=$eco/generic_start/generic.json NEW_GENERIC=$eco/generic_new/generic.json TOP=${LEVEL:?} OUTPUT_DIR=$eco/equiv \
  yosys -c flow/eco_equiv.tcl > $eco/logs/7_0_equiv.log 2>&1 || { tail -20 $eco/logs/7_0_equiv.log; exit 1; }

# COMPARISON
python3 flow/eco_compare.py --old-generic $eco/generic_start/generic.json --new-generic $eco/generic_new/generic.json \
  --equiv $eco/equiv/equiv.json --old $start/1_synth.v --new $eco/1_synth.v --report $eco/reports/eco_compare.txt --registers $eco/reports/eco_registers.txt

# PATCH
mapfile -t registers < $eco/reports/eco_registers.txt
python3 flow/eco_cone.py --new $eco/1_synth.v --routed $start/6_final.v --output $eco/eco_patch.json "${registers[@]}"
