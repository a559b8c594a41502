#!/usr/bin/env bash
# Usage: scripts/check_xprop.sh
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
level=${LEVEL:-duc}
work=$root/build/checks/xprop-$level
mkdir -p "$work"
cd "$root"

for tool in iverilog vvp python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "check_xprop: $tool not found"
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
  echo "check_xprop: missing $design_json"
  exit 1
fi
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
shopt -s nullglob
models=(tb/models/*.sv tb/models/*.v)
for file in "${rtl[@]}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "check_xprop: missing $file"
    exit 1
  fi
done

# FOUR-STATE RUN
timeout 600 iverilog -g2012 -s xprop_tb -DDUC_TOP="$top" -o "$work/xprop_tb.vvp" \
  "${rtl[@]}" "${models[@]}" tests/xprop/xprop_tb.sv > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "check_xprop: build failed"; exit 1; }
timeout 1200 vvp -n "$work/xprop_tb.vvp" | tee "$work/run.log" || true

verdict=$(grep -E '^(PASS|FAIL)$' "$work/run.log" | tail -n 1 || true)
if [ "$verdict" != PASS ]; then
  echo "check_xprop: FAIL"
  exit 1
fi
echo "check_xprop: PASS"
