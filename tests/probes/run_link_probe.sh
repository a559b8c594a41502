#!/usr/bin/env bash
# usage: tests/probes/run_link_probe.sh TEST SEEDS [PLUSARGS...]
set -u
cd "$(dirname "$0")/../.."

test=$1
seeds=$2
shift 2
out=build/probes/link
mkdir -p "$out/logs"

# BUILD
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
binary="$out/obj/link_probe_tb"
if [ ! -x "$binary" ] || [ -n "$(find "${rtl[@]}" tb/models tests/probes/link_probe_tb.sv -newer "$binary" | head -1)" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
    --top-module link_probe_tb -Mdir "$out/obj" -o link_probe_tb \
    "${rtl[@]}" tb/models/* tests/probes/link_probe_tb.sv > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; echo "link probe: build failed"; exit 1; }
fi

# RUNS
# Each seed draws new lane clock and reset phases against core_clk.
tag="$test${*:+_$(echo "$*" | tr -c 'a-z0-9=\n' '_')}"
seq 1 "$seeds" | xargs -P "${PROBE_JOBS:-4}" -I{} sh -c "$binary +test=$test +seed={} $* > $out/logs/$tag.{}.log 2>&1"
status=0
for seed in $(seq 1 "$seeds"); do
  log="$out/logs/$tag.$seed.log"
  if ! grep -q '^RESULT' "$log"; then
    echo "link probe: seed $seed of $test gave no result ($log)"
    status=1
  fi
done
grep -h '^RESULT' "$out"/logs/"$tag".*.log | sed 's/^RESULT //'
exit $status
