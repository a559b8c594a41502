#!/usr/bin/env bash
# Usage: tests/unit/run_hb_engine.sh [rtl directory]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=$root/build/hb_engine_unit
cases=$root/tests/cases
mkdir -p "$work"

sources=(
  "$rtl/duc_coeffs_pkg.sv"
  "$rtl/clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.v"
  "$rtl/hb_mac.sv"
  "$rtl/hb_sched.sv"
  "$rtl/hb_engine.sv"
  "$rtl/sram_64x64_2p.sv"
  "$root/tb/models/fakeregfile_64x64.sv"
  "$root/tests/unit/hb_engine_tb.sv"
)

for tool in iverilog vvp verilator; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_hb_engine: $tool not found"
    exit 1
  fi
done
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_hb_engine: $file not found"
    exit 1
  fi
done
if ! ls "$cases"/hb_engine_*.args > /dev/null 2>&1; then
  echo "run_hb_engine: no cases in $cases"
  exit 1
fi

status=0
passed=0
failed=0
results=()

# run NAME EXPECTED COMMAND...
run() {
  local name=$1 expected=$2
  shift 2
  local log=$work/$name.log
  "$@" | grep -v '^- ' > "$log" || true
  if [ "$(grep -E '^(PASS|FAIL)' "$log" | tail -n 1)" = "$expected" ]; then
    results+=("PASS $name")
    passed=$((passed + 1))
  else
    results+=("FAIL $name")
    failed=$((failed + 1))
    tail -n 15 "$log"
    status=1
  fi
}

# VERILATOR
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
  --top-module hb_engine_tb -Mdir "$work/verilator" "${sources[@]}" > "$work/verilator_build.log" 2>&1 \
  || { tail -n 20 "$work/verilator_build.log"; exit 1; }
for args in "$cases"/hb_engine_*.args; do
  # shellcheck disable=SC2046
  run "$(basename "$args" .args)" PASS "$work/verilator/Vhb_engine_tb" $(grep -v '^#' "$args")
done

# CHECKER SELF-TEST
# The checker alters one output word that it receives, and the run must fail.
run checker_self_test FAIL "$work/verilator/Vhb_engine_tb" +test=full_load +cycles=3000 +corrupt=100

# ICARUS, FOUR-STATE
# The macro model returns unknown data for a word that was not read, so an
# unmasked history row of a new context shows up as a mismatch here.
iverilog -g2012 -o "$work/hb_engine_tb.vvp" -s hb_engine_tb "${sources[@]}"
for name in every_rate reset; do
  # shellcheck disable=SC2046
  run "icarus_$name" PASS vvp -n "$work/hb_engine_tb.vvp" +cycles=1200 $(grep -v '^#' "$cases/hb_engine_$name.args")
done

grep -E '^(channel|final-pass|engine clock)' "$work/hb_engine_full_load.log" || true
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
if [ $status -eq 0 ]; then
  echo "run_hb_engine: PASS"
else
  echo "run_hb_engine: FAIL"
fi
exit $status
