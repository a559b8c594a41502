#!/usr/bin/env bash
# Usage: scripts/check_latency.sh [--limit CYCLES] [--expect-fail]
set -euo pipefail

limit=10
expect_fail=0
while [ $# -gt 0 ]; do
  case "$1" in
    --limit) limit=$2; shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    *) echo "check_latency: unknown option $1"; exit 2 ;;
  esac
done

root=$(cd "$(dirname "$0")/.." && pwd)
level=${LEVEL:-duc}
work=$root/build/checks/latency-$level
mkdir -p "$work"
cd "$root"

for tool in verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "check_latency: $tool not found"
    exit 1
  fi
done

# SOURCES
# duc reads design.json, and a derivative level its own file in designs/.
design_json=designs/$level.json
if [ "$level" = duc ]; then
  design_json=design.json
fi
if [ ! -f "$design_json" ]; then
  echo "check_latency: missing $design_json"
  exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
shopt -s nullglob
models=(tb/models/*.sv tb/models/*.v)
for file in "${rtl[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "check_latency: missing $file"
    exit 1
  fi
done

# BUILD AND RUN
timeout 1200 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module latency_tb -DDUC_TOP="$top" -Mdir "$work/obj" \
  "${rtl[@]}" "${models[@]}" tests/latency/latency_tb.sv > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "check_latency: build failed"; exit 1; }
timeout 600 "$work/obj/Vlatency_tb" +limit="$limit" | grep -v '^- ' | tee "$work/run.log" || true

verdict=$(grep -E '^(PASS|FAIL)$' "$work/run.log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
  verdict=FAIL
  echo "check_latency: the run gave no verdict"
fi

# Expected failure counts only when the measured maximum is over the limit.
worst=$(sed -n 's/^LATENCY max \([0-9]*\) .*/\1/p' "$work/run.log" | tail -n 1)
if [ $expect_fail -eq 1 ]; then
  if [ "$verdict" = FAIL ] && [ -n "$worst" ] && [ "$worst" -gt "$limit" ]; then
    echo "check_latency: failed as expected, maximum $worst over limit $limit"
    exit 0
  fi
  echo "check_latency: did not fail on the limit of $limit"
  exit 1
fi
echo "check_latency: $verdict"
[ "$verdict" = PASS ]
