#!/usr/bin/env bash
set -euo pipefail

# A file that is missing, empty or not listed fails the list.
folder=$1
level=${LEVEL:-duc}

entries=(
  "$level.gds|layout, streamed from the final DEF with the kit's layer map|gds stage (flow/gds.py)"
  "$level.v|scan-inserted netlist, without filler and tap cells|final stage (flow/final.tcl)"
  "${level}_SS.spef|parasitics of the final database for the SS corner|final stage (flow/final.tcl)"
  "${level}_FF.spef|parasitics of the final database for the FF corner, the same extraction|final stage (flow/final.tcl)"
  "${level}_func.sdc|func constraints with every port budget on a named reference pin|hand-off (flow/handoff_sdc.tcl)"
  "${level}_shift.sdc|shift constraints with every port budget on a named reference pin|hand-off (flow/handoff_sdc.tcl)"
  "clock_arrival.tsv|mean clock arrival at the registers and the reference pin of each clock, SS and FF|hand-off (flow/handoff_sdc.tcl)"
  "$level.lef|abstract|views (flow/views.tcl)"
  "${level}_func_SS.lib|timing model at SS in func, ideal port drivers|views (flow/views.tcl)"
  "${level}_func_FF.lib|timing model at FF in func, ideal port drivers|views (flow/views.tcl)"
  "${level}_shift_SS.lib|timing model at SS in shift, with scan_en and the chains, ideal port drivers|views (flow/views.tcl)"
  "${level}_shift_FF.lib|timing model at FF in shift, with scan_en and the chains, ideal port drivers|views (flow/views.tcl)"
  "scan_chains.txt|scan chains with clock, ports, length, first and last flop|hand-off (flow/scan_table.tcl)"
  "gray_report.txt|spread and delay of every Gray pointer bus at SS and FF|hand-off (scripts/gray_report.tcl)"
)
if [[ -e $folder/spare_cells.tsv ]]; then
  entries+=("spare_cells.tsv|spare cells of the ECO round with master, place and tie net|hand-off (flow/spare_table.tcl)")
fi

# The file column is one wider than the longest name.
width=0
for entry in "${entries[@]}"; do
  name=${entry%%|*}
  width=$(( ${#name} > width ? ${#name} : width ))
done
width=$(( width + 1 ))

listed=(contents.txt)
printf "%-${width}s %-88s %s\n" file contents "written by"
for entry in "${entries[@]}"; do
  IFS='|' read -r name what stage <<< "$entry"
  if [[ ! -s $folder/$name ]]; then
    echo "handoff_contents: $folder/$name is missing or empty" >&2
    exit 1
  fi
  listed+=("$name")
  printf "%-${width}s %-88s %s\n" "$name" "$what" "$stage"
done

for path in "$folder"/*; do
  name=$(basename "$path")
  if [[ ! " ${listed[*]} " == *" $name "* ]]; then
    echo "handoff_contents: $folder/$name is not listed" >&2
    exit 1
  fi
done
