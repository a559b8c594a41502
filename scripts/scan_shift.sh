#!/usr/bin/env bash
# Usage: scripts/scan_shift.sh [DATABASE [CHAIN_LIST]]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
level=${LEVEL:-duc}
build=${BUILD_DIR:-build/$level}
database=${1:-$build/3_place.odb}
chain_list=${2:-$build/reports/scan_chains.tsv}
work=build/checks/scan_shift-$level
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
# Taps, fill and decap cells have no signal pins and stay out. The testbench
# instantiates the database's own top, whose name goes to top.txt.
rm -f "$work/top.txt" "$work/netlist.v" "$work/stitched.tsv"
cat > "$work/write_netlist.tcl" << EOF
read_db {$database}
set handle [open $work/top.txt w]
puts \$handle [[ord::get_db_block] getName]
close \$handle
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
write_verilog -remove_cells \$physical $work/netlist.v
set stitched_file $work/stitched.tsv
EOF
cat >> "$work/write_netlist.tcl" << 'EOF'

# STITCHED ORDER
# Each chain as it is wired, from scan_in through buffers and inverters to
# the next SI pin, and so on to a scan_out port.
set block [ord::get_db_block]

proc scan_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

set handle [open $stitched_file w]
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts $handle "$chain\t0\tnothing"
    continue
  }
  set net [$port getNet]
  set seen [dict create]
  for {set position 0} {1} {incr position} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      puts $handle "$chain\t$position\t[llength $sinks] scan inputs"
      break
    }
    set sink [lindex $sinks 0]
    puts $handle "$chain\t$position\t$sink"
    if {[string match scan_out* $sink] || [dict exists $seen $sink]} {
      break
    }
    dict set seen $sink 1
    set net [[[$block findInst $sink] findITerm QN] getNet]
  }
}
close $handle
EOF
timeout 600 openroad -exit -no_init "$work/write_netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 20 "$work/netlist.log"; fail "cannot write the netlist of $database"; }

# CHAIN ORDER
# A shift sees only the length and polarity of a chain, so the netlist's
# order is compared with the chain list position by position, each chain
# ending at its own scan_out.
[ -s "$work/stitched.tsv" ] || fail "no chain order traced in $database"
top=$(cat "$work/top.txt" 2> /dev/null || true)
[ -n "$top" ] || fail "no top block in $database"
tab=$(printf '\t')
awk -F '\t' 'NR > 1 { print $1 "\t" $2 "\t" $3; count[$1]++ }
  END { for (chain = 0; chain < 16; chain++) print chain "\t" count[chain] + 0 "\tscan_out[" chain "]" }' "$chain_list" \
  | sort -t "$tab" -k1,1n -k2,2n > "$work/listed.tsv"
sort -t "$tab" -k1,1n -k2,2n "$work/stitched.tsv" > "$work/stitched_sorted.tsv"
order=$(paste "$work/listed.tsv" "$work/stitched_sorted.tsv" | awk -F '\t' '
  found { next }
  $1 != $4 || $2 != $5 { printf "chain %s position %s of the list is not where the netlist has chain %s position %s\n", $1, $2, $4, $5; found = 1; next }
  $3 != $6 { printf "chain %s position %s holds %s in the netlist, not %s\n", $1, $2, $6, $3; found = 1 }')
if [ -n "$order" ]; then
  echo "scan_shift: $order"
  order_failed=1
else
  echo "scan_shift: all 16 chains of $database in the order of $chain_list"
  order_failed=0
fi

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
  --top-module scan_shift_tb -DDUC_TOP="$top" -Mdir "$work/obj" \
  "$work/cells.v" tb/models/ICGx1_ASAP7_75t_L.v tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv \
  "$work/netlist.v" tests/scan/scan_shift_tb.sv > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; fail "build failed"; }
status=0
timeout 600 "$work/obj/Vscan_shift_tb" +chains="$work/lengths.hex" > "$work/run.log" 2>&1 || status=$?
cat "$work/run.log"
[ $status -eq 0 ] || fail "the simulation stopped with status $status"

verdict=$(grep -E '^(PASS|FAIL)$' "$work/run.log" | tail -n 1 || true)
[ "$verdict" = PASS ] || fail "the chains of $database do not match $chain_list"
[ $order_failed -eq 0 ] || fail "the chains shift, but not in the order of $chain_list"
echo "scan_shift: PASS"
