#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [DATABASE [CHAIN_LIST]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build/duc}
database=${1:-$build/3_place.odb}
chain_list=${2:-$build/reports/scan_chains.tsv}
work=build/checks/scan_shift
mkdir -p "$work"

fail() {
  echo "scan_shift: $*"
  echo "scan_shift: FAIL"
  exit 1
}

for tool in openroad yosys verilator timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
library=$FLOW_HOME/platforms/asap7/lib/NLDM
for file in "$database" "$chain_list" tests/scan/scan_shift_tb.sv \
    tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv; do
  [ -f "$file" ] || fail "missing $file"
done

# CHAIN LIST
# One row a flop, numbered from 0 in each of the 16 chains, under a header.
awk -F '\t' -v out="$work/lengths.hex" '
  NR == 1 {
    if ($0 != "chain\tposition\tinstance\tclock") { print "bad header: " $0; bad = 1; exit }
    next
  }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $1 > 15 { print "line " NR " not understood: " $0; bad = 1; exit }
  $2 != count[$1] + 0 { print "line " NR ": chain " $1 " position " $2 " out of order"; bad = 1; exit }
  { count[$1]++ }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 16; chain++) {
      if (!(chain in count)) { print "chain " chain " is not listed"; exit 1 }
      printf "%x\n", count[chain] > out
    }
  }' "$chain_list" || fail "cannot read $chain_list"

# NETLIST
# Taps, fill and decap cells have no signal pins and stay out.
cat > "$work/write_netlist.tcl" << EOF
read_db {$database}
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [\$library getMasters] {
    set signals 0
    foreach terminal [\$master getMTerms] {
      if {[\$terminal getSigType] in {SIGNAL CLOCK}} {
        incr signals
      }
    }
    if {\$signals == 0} {
      lappend physical [\$master getName]
    }
  }
}
write_verilog -remove_cells \$physical $work/duc_scan.v
EOF
timeout 600 openroad -exit -no_init "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; fail "cannot write the netlist of $database"; }

# CELL MODELS
# Yosys turns each cell's Liberty function into a model. It leaves out the
# clock gate, whose model is in tb/models.
{
  for flavour in LVT RVT SLVT; do
    for family in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
        OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
      echo "read_liberty -ignore_miss_func $library/asap7sc7p5t_$family"
    done
  done
  echo "write_verilog -noattr $work/cells.v"
} > "$work/cells.ys"
timeout 600 yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 \
  || { tail -n 20 "$work/cells.log"; fail "cannot build the cell models"; }

# BUILD AND RUN
timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module scan_shift_tb -Mdir "$work/obj" \
  "$work/cells.v" tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv \
  "$work/duc_scan.v" tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; fail "build failed"; }
status=0
timeout 600 "$work/obj/Vscan_shift_tb" +chains="$work/lengths.hex" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"

verdict=$(grep -E '^(PASS|FAIL)$' "$work/run.log" | tail -n 1 || true)
[ "$verdict" = PASS ] || fail "the chains of $database do not match $chain_list"
echo "scan_shift: PASS"
