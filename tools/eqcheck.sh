#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, proved by eqcheck in two jobs: the RTL
# against gatesyn's netlist, and that netlist against the layout's
# Usage: tools/eqcheck.sh NETLIST WORK RESULTS
# Environment: RTL_FILES, CHECK_LIBS, CHECK_PHYSICAL, CHECK_NAME, CHECK_INPUT_NAME,
# CHECK_RTL_WORK, CHECK_BUDGET_S, NUM_CORES
set -o pipefail

netlist=$1
work=$2
results=$3
name=${CHECK_NAME:-eqcheck}
input=${CHECK_INPUT_NAME:-$(basename "$netlist")}
budget=${CHECK_BUDGET_S:-1200}
threads=${NUM_CORES:-4}
synthesis=$results/1_synth.v
stages=$results/stages
started=$(date +%s)

fail() {
    echo "FAIL $name $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$synthesis" ] || fail "no synthesized netlist at $synthesis"
[ -d "$stages" ] || fail "no synthesis stages at $stages"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
clocks=$(python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
liberty=$(for lib in $CHECK_LIBS; do printf "'%s', " "$lib"; done)
label="$input netlist against the RTL, scan_en at 0, scan_out left out, clocks $clocks"

# eqcheck refuses a path through a symbolic link and inputs beside its job
# file, so each job runs in a resolved folder with its inputs one level down.
mkdir -p "$work"
real=$(realpath "$work")

# A copy without physical cells or scan outputs: $(1) netlist, $(2) copy
read -r -a patterns <<< "$CHECK_PHYSICAL"
drops=()
for pattern in "${patterns[@]}"; do
    drops+=(--drop "$pattern")
done
copy_netlist() {
    python3 scripts/netlist_copy.py "$1" "$2" "${drops[@]}" --demote scan_out > "$2.log" 2>&1 \
        || fail "$label: $(basename "$1") could not be read: $(tail -1 "$2.log")"
}

# One job: $(1) folder, then the keys that differ between the jobs on stdin
run_job() {
    local folder=$1
    {
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [${liberty%, }]"
        echo "clock: [${clock_list%, }]"
        echo "control_rule: off"
        echo "constants: {scan_en: 0}"
        echo "budget_wall_s: $budget"
        echo "threads: $threads"
        echo "report_json: out/report.json"
        echo "log_file: out/eqcheck.log"
        cat
    } > "$folder/job.yaml"
    rm -rf "$folder/out"
    mkdir -p "$folder/out"
    (cd "$folder" && timeout $((budget + 600)) nice eqcheck --config job.yaml > run.log 2>&1)
    local status=$?
    # The certificate of a pass takes gigabytes and is not kept.
    rm -rf "$folder"/out/eqcheck.work.*
    return $status
}

# What a job that did not pass says: its verdict, the outputs and points that differ
report() {
    local log=$1/run.log
    local outputs points
    outputs=$(grep -o 'Found difference for PO: [^ ]*' "$log" | cut -d' ' -f5 | sort -u | head -5 | tr '\n' ' ')
    points=$(grep -m1 -o 'points that differ[^:]*: .*' "$log" | cut -d: -f2- | cut -c2-200)
    echo "${outputs:+outputs $outputs}${points:+points $points; }$(grep -m1 -o 'Verdict: .*' "$log" | cut -c10-200)"
}

judge() {
    local status=$1 step=$2 folder=$3
    case $status in
        0) ;;
        1) fail "$label: $step not equivalent after $(( $(date +%s) - started )) s ($(report "$folder"))" ;;
        2) fail "$label: $step no answer in $(( $(date +%s) - started )) s ($(report "$folder"))" ;;
        124) fail "$label: $step stopped after $(( $(date +%s) - started )) s" ;;
        *) fail "$label: $step exit $status after $(( $(date +%s) - started )) s ($(report "$folder"))" ;;
    esac
}

# Synthesized netlist against the layout's, register by register. Clock tree
# synthesis copies clock gates, which the job takes as powering up alike. It
# runs first, because it takes a minute where the other job takes ten.
layout_step=""
if [ "$(realpath "$netlist")" != "$(realpath "$synthesis")" ] && ! cmp -s "$netlist" "$synthesis"; then
    layout=$real/layout
    rm -rf "$layout"
    mkdir -p "$layout/in"
    copy_netlist "$synthesis" "$layout/in/synth.v"
    copy_netlist "$netlist" "$layout/in/net.v"
    run_job "$layout" <<EOF
input_paths: ['in/synth.v', 'in/net.v']
registers: paired
cloned_gates: allow
EOF
    judge $? "1_synth.v against $input:" "$layout"
    layout_step="1_synth.v against $input register by register in $(( $(date +%s) - started )) s, then "
fi

# RTL against the synthesized netlist. The RTL leaves some values open (reads
# past an end, see the findings), where any value of the netlist may stand, so
# the registers are free and the job runs in mode replace with the stages as
# hints. A pass is kept for the same RTL, netlist, libraries and script.
mkdir -p "${CHECK_RTL_WORK:-$work/rtl}"
rtl=$(realpath "${CHECK_RTL_WORK:-$work/rtl}")
exec 9> "$rtl.lock"
flock 9
fingerprint=$(cat $RTL_FILES "$synthesis" "$0" <(echo "$CHECK_LIBS $clocks $budget") | sha256sum | cut -c1-16)
if [ "$(cat "$rtl/passed" 2>/dev/null)" = "$fingerprint" ]; then
    rtl_step="RTL against 1_synth.v proved before for the same files"
else
    rm -f "$rtl/passed"
    rm -rf "$rtl/in"
    mkdir -p "$rtl/in"
    libs=()
    for lib in $CHECK_LIBS; do
        libs+=(--lib "$lib")
    done
    nice gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out --findings "$rtl/in/findings.txt" \
        --threads "$threads" -o "$rtl/in/ref.v" $RTL_FILES > "$rtl/ref.log" 2>&1 \
        || fail "$label: the reference could not be written: $(grep -m1 -i error "$rtl/ref.log")"
    copy_netlist "$synthesis" "$rtl/in/synth.v"
    # The stages are copied, because the flow may write the next synthesis over them meanwhile.
    cp -r "$stages" "$rtl/in/stages"
    run_job "$rtl" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
mode: replace
golden_x: dont_care
coarse_cells: true
hints: ['in/stages']
EOF
    status=$?
    rm -rf "$rtl/in/stages"
    judge $status "${layout_step}RTL against 1_synth.v:" "$rtl"
    echo "$fingerprint" > "$rtl/passed"
    rtl_step="RTL against 1_synth.v, $(( $(date +%s) - started )) s in all"
fi
flock -u 9
echo "PASS $name $label: equivalent (${layout_step}$rtl_step)"
