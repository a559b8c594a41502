#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
level=${LEVEL:-duc}
work=${INGRESS_WORK:-$root/build/ingress-$level}
simulator=${1:-all}

# config_regs takes the ID value from the level's coefficient package.
package=$root/rtl/${level}_coeffs_pkg.sv

sources="$root/tb/models/ICGx1_ASAP7_75t_L.v
$package
$root/rtl/sync_cell.sv
$root/rtl/reset_sync.sv
$root/rtl/clock_gate.sv
$root/rtl/lane_rx.sv
$root/rtl/lane_align.sv
$root/rtl/frame_parser.sv
$root/rtl/rb_fifo.sv
$root/rtl/config_regs.sv
$root/tests/unit/ingress_tb.sv"

status=0

check_log() {
  if grep -q '^PASS ingress_tb' "$1" && ! grep -q '^ERROR' "$1"; then
    echo "$2: PASS"
  else
    grep -E '^(ERROR|FAIL)' "$1" | head -20
    echo "$2: FAIL (log $1)"
    status=1
  fi
}

run_verilator() {
  if ! command -v verilator >/dev/null 2>&1; then
    echo "verilator: not found, FAIL"
    status=1
    return
  fi
  mkdir -p "$work/verilator"
  if ! verilator --binary --timing -j 2 --timescale 1ps/1ps \
      --top-module ingress_tb -DDUC_TOP="$level" --Mdir "$work/verilator" -o ingress_tb \
      $sources > "$work/verilator/build.log" 2>&1; then
    tail -20 "$work/verilator/build.log"
    echo "verilator: build FAIL"
    status=1
    return
  fi
  "$work/verilator/ingress_tb" > "$work/verilator/run.log" 2>&1
  check_log "$work/verilator/run.log" verilator
}

run_icarus() {
  if ! command -v iverilog >/dev/null 2>&1; then
    echo "icarus: not found, FAIL"
    status=1
    return
  fi
  mkdir -p "$work/icarus"
  if ! iverilog -g2012 -s ingress_tb -DDUC_TOP="$level" -o "$work/icarus/ingress_tb.vvp" \
      $sources > "$work/icarus/build.log" 2>&1; then
    tail -20 "$work/icarus/build.log"
    echo "icarus: build FAIL"
    status=1
    return
  fi
  vvp -n "$work/icarus/ingress_tb.vvp" > "$work/icarus/run.log" 2>&1
  check_log "$work/icarus/run.log" icarus
}

case "$simulator" in
  verilator) run_verilator ;;
  icarus) run_icarus ;;
  all)
    run_verilator
    run_icarus
    ;;
  *)
    echo "unknown simulator $simulator"
    status=1
    ;;
esac

exit $status
