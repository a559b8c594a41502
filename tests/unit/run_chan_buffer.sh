#!/usr/bin/env bash
# Usage: tests/unit/run_chan_buffer.sh [chan_buffer.sv]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:-$root/rtl/chan_buffer.sv}
work=$root/build/chan_buffer_unit
mkdir -p "$work"

sources=(
  "$root/tests/unit/chan_buffer_tb.sv"
  "$design"
  "$root/rtl/sram_256x64_sp.sv"
  "$root/rtl/clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.v"
  "$root/tb/models/fakeram_256x64.sv"
)

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_chan_buffer: $tool not found"
    exit 1
  fi
done

# ICARUS, FOUR-STATE
iverilog -g2012 -o "$work/chan_buffer_tb.vvp" "${sources[@]}"
vvp -n "$work/chan_buffer_tb.vvp" +seed=1 | tee "$work/icarus.log"

# VERILATOR
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module chan_buffer_tb -Mdir "$work/verilator" "${sources[@]}" > "$work/verilator_build.log" 2>&1 \
  || { tail -n 20 "$work/verilator_build.log"; exit 1; }
"$work/verilator/Vchan_buffer_tb" +seed=2 | grep -v '^- ' | tee "$work/verilator.log"

status=0
for log in icarus verilator; do
  if [ "$(grep -E '^(PASS|FAIL)' "$work/$log.log" | tail -n 1)" != "PASS" ]; then
    echo "run_chan_buffer: $log run failed"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "run_chan_buffer: PASS"
fi
exit $status
