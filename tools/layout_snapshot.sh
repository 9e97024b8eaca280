#!/usr/bin/env bash
# Netlist and DEF of the newest layout for the design checks, written by laypnr
# Usage: tools/layout_snapshot.sh RESULTS OUT THREADS
set -eo pipefail

results=$1
out=$2
threads=${3:-4}
layout_exe=${CHECK_LAYOUT_EXE:-/usr/local/bin/laypnr}

source=$(python3 scripts/newest_layout.py "$results")
stamp="$source $(stat -c %Y "$source")"
mkdir -p "$out"
if [ -f "$out/source" ] && [ "$(cat "$out/source")" = "$stamp" ] && [ -f "$out/netlist.v" ]; then
    exit 0
fi
rm -f "$out/source" "$out/name" "$out/netlist.v" "$out/layout.def"

case $source in
    *.odb)
        CHECK_LAYOUT_DB=$source CHECK_NETLIST=$out/netlist.v CHECK_DEF=$out/layout.def \
            nice "$layout_exe" -threads "$threads" -exit -no_splash scripts/export_layout.tcl \
            > "$out/export.log" 2>&1 || { tail -20 "$out/export.log"; exit 1; }
        ;;
    *.v)
        cp "$source" "$out/netlist.v"
        if [ -f "${source%.v}.def" ]; then
            cp "${source%.v}.def" "$out/layout.def"
        fi
        ;;
esac
echo "$stamp" > "$out/source"
basename "${source%.*}" > "$out/name"

synthesis=$results/1_synth.v
echo "layout: $(basename "$source"), written $(date -r "$source" '+%F %T')"
if [ "$source" != "$synthesis" ] && [ "$synthesis" -nt "$source" ]; then
    echo "layout: note that $(basename "$source") is older than 1_synth.v"
fi
