#!/usr/bin/env bash
# Usage: tests/unit/run_sram_gate.sh [sram_256x64_sp.sv] [sram_64x64_2p.sv]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
single=${1:-$root/rtl/sram_256x64_sp.sv}
dual=${2:-$root/rtl/sram_64x64_2p.sv}
work=${UNIT_WORK:-$root/build/sram_gate_unit}
mkdir -p "$work"

sources=(
  "$root/tests/unit/sram_gate_tb.sv"
  "$single"
  "$dual"
  "$root/rtl/clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.v"
  "$root/tb/models/fakeram_256x64.sv"
  "$root/tb/models/fakeregfile_64x64.sv"
)

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_sram_gate: $tool not found"
    exit 1
  fi
done
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_sram_gate: $file not found"
    exit 1
  fi
done

# ICARUS, FOUR-STATE
iverilog -g2012 -o "$work/sram_gate_tb.vvp" -s sram_gate_tb "${sources[@]}"
vvp -n "$work/sram_gate_tb.vvp" +seed=1 | tee "$work/icarus.log"

# VERILATOR
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module sram_gate_tb -Mdir "$work/verilator" "${sources[@]}" > "$work/verilator_build.log" 2>&1 \
  || { tail -n 20 "$work/verilator_build.log"; exit 1; }
"$work/verilator/Vsram_gate_tb" +seed=2 | grep -v '^- ' | tee "$work/verilator.log"

status=0
for log in icarus verilator; do
  if [ "$(grep -E '^(PASS|FAIL)' "$work/$log.log" | tail -n 1)" != "PASS" ]; then
    echo "run_sram_gate: $log run failed"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "run_sram_gate: PASS"
fi
exit $status
