#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

design=${1:-design.json}
shift $(( $# > 0 ? 1 : 0 ))
only=("$@")
jobs=${BENCH_JOBS:-2}
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"

if [ ! -f "$design" ]; then
  echo "bench: $design not found"
  exit 1
fi

# design.json fields, one per line
field() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
key = sys.argv[2]
if key == "files":
    print("\n".join(design["files"]))
elif key == "bench_files":
    print("\n".join(bench.get("files", [])))
elif key == "top":
    print(bench.get("top", ""))
elif key == "plusargs":
    print("\n".join(bench.get("plusargs", [])))
elif key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "defines":
    for name, value in (bench.get("defines") or {}).items():
        print("-D%s=%s" % (name, value))
EOF
}

mapfile -t rtl < <(field files | sed "/^$/d")
mapfile -t tb < <(field bench_files | sed "/^$/d")
mapfile -t runs < <(field plusargs | sed "/^$/d")
mapfile -t defines < <(field defines | sed "/^$/d")
top=$(field top)
period=$(field period)
models=(tb/models/*)

if [ -z "$top" ] || [ "${#tb[@]}" -eq 0 ] || [ "${#runs[@]}" -eq 0 ]; then
  echo "bench: $design names no bench top, files or runs"
  exit 1
fi

# BUILD
binary="$out/obj/$top"
sources="${defines[*]} ${rtl[*]} ${models[*]} ${tb[*]}"
if [ ! -x "$binary" ] || [ "$sources" != "$(cat "$out/sources" 2>/dev/null)" ] \
   || [ -n "$(find "${rtl[@]}" "${models[@]}" "${tb[@]}" -newer "$binary" | head -1)" ]; then
  rm -f "$out/sources"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
       -j "$jobs" --top-module "$top" -Mdir "$out/obj" -o "$top" "${defines[@]}" \
       "${rtl[@]}" "${models[@]}" "${tb[@]}" > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "bench: build failed"
    exit 1
  fi
  echo "$sources" > "$out/sources"
fi

# RUNS
failed=0
total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ "${#only[@]}" -gt 0 ] && [[ ! " ${only[*]} " == *" $name "* ]]; then
    continue
  fi
  total=$((total + 1))
  log="$out/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$out/obj/$top" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')
  last=$(grep -v '^- ' "$log" | tail -1)
  simulated=$(sed -n 's/^- Verilator: \$finish at \([^;]*\);.*/\1/p' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf 'PASS  %-28s %6.1f s  %s\n' "$name" "$seconds" "$simulated"
  else
    printf 'FAIL  %-28s %6.1f s  %s\n' "$name" "$seconds" "$simulated"
    grep 'BENCH FAIL\|%Error' "$log" | head -5 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

if [ $total -eq 0 ]; then
  echo "bench: no run selected"
  exit 1
fi
echo "bench: $((total - failed)) of $total runs pass"
[ $failed -eq 0 ]
