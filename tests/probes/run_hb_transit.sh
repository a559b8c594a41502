#!/usr/bin/env bash
# Usage: tests/probes/run_hb_transit.sh [plusargs...]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/transit
mkdir -p "$work"

sources=(
  "$root/rtl/duc_coeffs_pkg.sv"
  "$root/rtl/farrow_pkg.sv"
  "$root/rtl/clock_gate.sv"
  "$root/tb/models/ICGx1_ASAP7_75t_L.v"
  "$root/rtl/sram_256x64_sp.sv"
  "$root/tb/models/fakeram_256x64.sv"
  "$root/rtl/sram_64x64_2p.sv"
  "$root/tb/models/fakeregfile_64x64.sv"
  "$root/rtl/chan_buffer.sv"
  "$root/rtl/hb_mac.sv"
  "$root/rtl/hb_sched.sv"
  "$root/rtl/hb_engine.sv"
  "$root/rtl/farrow_delay.sv"
  "$root/rtl/farrow_csa_tree.sv"
  "$root/rtl/farrow_multiplier.sv"
  "$root/rtl/farrow_branch.sv"
  "$root/rtl/farrow_fifo.sv"
  "$root/rtl/farrow.sv"
  "$root/tests/probes/hb_transit_tb.sv"
)

# The Farrow FIFO depth can be set for a build of its own (FIFO_DEPTH=16 starves the resampler).
depth=${FIFO_DEPTH:-32}
binary=$work/verilator_$depth/Vhb_transit_tb
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" -newer "$binary" | head -1)" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -GFIFO_DEPTH="$depth" \
    --top-module hb_transit_tb -Mdir "$work/verilator_$depth" "${sources[@]}" > "$work/build_$depth.log" 2>&1 \
    || { tail -n 20 "$work/build_$depth.log"; exit 1; }
fi

"$binary" "$@" | grep -v '^- '
