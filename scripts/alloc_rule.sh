#!/usr/bin/env bash
# Random test of the slot allocator alone at each SLOTS given (default 6 to 16).
# A run fails on an op placed in a taken or closed slot, on a column written twice,
# and on an op bumped while its target row had a free column that no insert of the
# cycle used. CYCLES=N sets the length, JOBS=N the runs at once.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/alloc_rule
cycles=${CYCLES:-200000}
jobs=${JOBS:-4}
slots_list=${*:-6 7 8 9 10 11 12 13 14 15 16}
mkdir -p "$out"

run_one() {
  local slots=$1 dir=$out/slots$1
  mkdir -p "$dir"
  if ! nice verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module alloc_rule_tb \
       -GSLOTS="$slots" -GCYCLES="$cycles" --Mdir "$dir/obj" -o sim rtl/iq_alloc.sv tests/alloc/alloc_rule_tb.sv \
       > "$dir/build.log" 2>&1; then
    echo "FAIL slots=$slots: build failed, see $dir/build.log"
    return
  fi
  timeout 600 "$dir/obj/sim" > "$dir/run.log" 2>&1
  local rc=$? lines
  lines=$(grep -E '^(PASS|FAIL) (slots|rule):' "$dir/run.log")
  if [ "$(echo "$lines" | grep -c .)" -ne 2 ]; then
    echo "FAIL slots=$slots: no verdict (exit $rc), see $dir/run.log"
    return
  fi
  echo "$lines" | sed "s/^/slots=$slots: /"
  grep -m1 -E '^SLOTS ' "$dir/run.log" | sed "s/^/slots=$slots: /"
}
export -f run_one
export out cycles

printf '%s\n' $slots_list | xargs -P "$jobs" -I{} bash -c 'run_one {}' | sort -t= -k2 -n | tee "$out/summary.txt"
failed=$(grep -c 'FAIL' "$out/summary.txt")
verdicts=$(grep -c -E ': (PASS|FAIL) (slots|rule):' "$out/summary.txt")
expected=$(( 2 * $(echo $slots_list | wc -w) ))
echo "$failed failed of $expected verdicts"
[ "$failed" -eq 0 ] && [ "$verdicts" -eq "$expected" ]
