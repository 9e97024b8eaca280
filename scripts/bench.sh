#!/usr/bin/env bash
# Builds the testbench in Verilator and runs each bench run of design.json, as sign-off does.
# SLOTS=N builds the design with N slots a row instead of its default; JOBS=N runs N at once;
# RUNS="+test=a;+test=b" replaces the list of runs.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

slots=${SLOTS:-}
jobs=${JOBS:-1}
limit=${RUN_LIMIT_S:-60}
out=build/tb/verilator${slots:+_slots$slots}
mkdir -p "$out/logs"

read_json() {
  python3 -c "import json,sys; d=json.load(open('design.json')); print('\n'.join($1))"
}
mapfile -t rtl < <(read_json "d['files']")
mapfile -t bench < <(read_json "d['bench']['files']")
mapfile -t runs < <(read_json "d['bench']['plusargs']")
if [ -n "${RUNS:-}" ]; then IFS=';' read -r -a runs <<< "$RUNS"; fi
top=$(read_json "[d['bench']['top']]")
period=$(read_json "[str(c['period_ns']) for c in d['clocks'] if c['port']=='clk']")
models=(models/fakeregfile_64x64.v models/fakeram7_256x32.v)

# The clock gate is a kit cell; sign-off brings its own model, so we write one from its function
cat > "$out/kit_cells.sv" <<'EOF'
// Written by scripts/bench.sh: the kit's integrated clock gate, by function
module ICGx4_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

# Another slot count goes into a copy of the top, because the bench itself may not set it
if [ -n "$slots" ]; then
  for i in "${!rtl[@]}"; do
    if [ "$(basename "${rtl[$i]}")" = "cuatrix_iq.sv" ]; then
      sed -E "s/(parameter int SLOTS = )[0-9]+/\1$slots/" "${rtl[$i]}" > "$out/cuatrix_iq.sv"
      grep -q "parameter int SLOTS = $slots" "$out/cuatrix_iq.sv" || { echo "SLOTS parameter not found in ${rtl[$i]}"; exit 1; }
      rtl[$i]="$out/cuatrix_iq.sv"
    fi
  done
fi

echo "building $top (${#rtl[@]} design files${slots:+, SLOTS = $slots})"
start=$(date +%s)
if ! nice verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module "$top" \
     --Mdir "$out/obj" -o sim "$out/kit_cells.sv" "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

run_one() {
  local args="$1"
  local name
  name=$(echo "$args" | sed -E 's/^\+//; s/ \+/,/g')
  local log="$out/logs/$name.log"
  local extra=""
  # The bench takes the first +slots it is given, so another slot count replaces the run's own.
  if [ -n "$slots" ]; then
    args=$(echo "$args" | sed -E 's/ ?\+slots=[0-9]+//')
    extra="+slots=$slots"
  fi
  local t0 t1 rc
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout "$limit" "$out/obj/sim" $args $extra "+period_ns=$period" > "$log" 2>&1
  rc=$?
  t1=$(date +%s.%N)
  local verdict=FAIL
  # The simulator's own closing report starts with "- "
  if [ $rc -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] &&
     ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    verdict=PASS
  fi
  [ $rc -eq 124 ] && verdict="FAIL (time-out)"
  printf "%-28s %-16s %6.1f s  %s\n" "$name" "$verdict" "$(echo "$t1 - $t0" | bc)" \
    "$(grep -h "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')"
  if [ "$verdict" != PASS ]; then
    grep -m 3 -e "%Error" -e "BENCH FAIL" "$log" | sed 's/^/    /'
  fi
}

total0=$(date +%s.%N)
if [ "$jobs" -gt 1 ]; then
  export -f run_one
  export out slots limit period
  printf "%s\n" "${runs[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$@"' _ {} | tee "$out/summary.txt"
else
  for args in "${runs[@]}"; do run_one "$args"; done | tee "$out/summary.txt"
fi
total1=$(date +%s.%N)
passed=$(grep -c " PASS " "$out/summary.txt")
echo "$passed of ${#runs[@]} runs passed in $(echo "$total1 - $total0" | bc) s${slots:+ (SLOTS = $slots)}"
[ "$passed" -eq "${#runs[@]}" ]
