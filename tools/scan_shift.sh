#!/usr/bin/env bash
# Scan shift of a netlist through every chain, simulated by Poppy with the kit's cell models
# Usage: tools/scan_shift.sh NETLIST WORK
# Environment: CHECK_LEFS, CHECK_CELL_MODELS, CHECK_MACRO_MODELS, CHECK_NAME, CHECK_INPUT_NAME,
# NUM_CORES
set -o pipefail

netlist=$1
work=$2
name=${CHECK_NAME:-scan-shift}
input=${CHECK_INPUT_NAME:-$(basename "$netlist")}
threads=${NUM_CORES:-4}
started=$(date +%s)

fail() {
    echo "FAIL $name $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
mkdir -p "$work"
rm -f "$work"/chains.* "$work"/scan_shift_tb.sv "$work"/sim.log

# Chains, from the netlist
lefs=()
for lef in $CHECK_LEFS; do
    lefs+=(--lef "$lef")
done
python3 scripts/scan_chains.py "$netlist" "${lefs[@]}" --design design.json \
    --testbench "$work/scan_shift_tb.sv" --table "$work/chains.json" > "$work/chains.log" 2>&1
structure=$?
cat "$work/chains.log"
[ -f "$work/scan_shift_tb.sv" ] || fail "$input netlist: no chain could be read"

# Shift
python3 scripts/cell_models.py "$CHECK_CELL_MODELS" "$work/cells.v" || fail "no cell models"
timeout 900 nice poppy sim -nospecify --threads "$threads" --top scan_shift_tb \
    "$work/scan_shift_tb.sv" "$netlist" "$work/cells.v" $CHECK_MACRO_MODELS > "$work/sim.log" 2>&1
simulation=$?
seconds=$(( $(date +%s) - started ))

chains=$(python3 -c "import json,sys; t=json.load(open(sys.argv[1])); print(len(t['chains']), 'chains of', t['scan_flops'], 'scan flops')" "$work/chains.json")
result=$(grep -m1 -E '^SHIFT (PASS|FAIL)' "$work/sim.log" || echo "no result, exit $simulation")
if [ $structure -ne 0 ]; then
    grep -E '^chain [0-9]+: cycle' "$work/sim.log" | head -20
    whole=$(python3 -c "import json,sys; t=json.load(open(sys.argv[1])); b=[str(c['index']) for c in t['chains'] if c['problem']]; print(('chains ' + ' '.join(b) + ' broken, ' if b else '') + str(t['on_none']) + ' scan flops on no chain')" "$work/chains.json")
    fail "$input netlist: $chains, the chains are not whole ($whole); simulation: $result"
fi
if [ $simulation -ne 0 ] || ! grep -q '^SHIFT PASS' "$work/sim.log"; then
    grep -E '^chain [0-9]+: cycle' "$work/sim.log" | head -20
    fail "$input netlist: $chains, the shifted pattern did not arrive; simulation: $result"
fi
cycles=$(grep -m1 -o '[0-9]* cycles' "$work/sim.log")
echo "PASS $name $input netlist: $chains, every bit arrived after its chain's length in $cycles at 10 ns ($seconds s)"
