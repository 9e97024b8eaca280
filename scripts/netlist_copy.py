#!/usr/bin/env python3
"""Copy of a flat netlist without physical-only cells and with some outputs made internal."""
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--drop", action="append", default=[], help="cell pattern to leave out")
parser.add_argument("--demote", action="append", default=[], help="output port to turn into a wire")
args = parser.parse_args()

design = Netlist(args.netlist)
for port in args.demote:
    if design.ports.get(port) != "output":
        sys.exit(f"netlist_copy: {args.netlist} has no output {port}")

# Edits as (start, end, replacement) on the original text
edits = []
header = design.header
ports = [port for port in design.port_order if port not in args.demote]
edits.append((header.start, header.end, f"module {design.module} ({', '.join(ports)});"))

for port in args.demote:
    statement = design.port_statements[port]
    names = [t for t in statement.tokens[1:-1] if t not in ",[]:" and not t.isdigit()]
    if names != [port]:
        sys.exit(f"netlist_copy: {port} shares its declaration with {names}")
    body = design.text[statement.start:statement.end]
    edits.append((statement.start, statement.end, "wire" + body[len("output"):]))

dropped = {}
for instance in design.instances:
    if any(fnmatch.fnmatchcase(instance.cell, pattern) for pattern in args.drop):
        edits.append((instance.statement.start, instance.statement.end, ""))
        dropped[instance.cell] = dropped.get(instance.cell, 0) + 1

edits.sort()
pieces = []
position = 0
for start, end, replacement in edits:
    pieces.append(design.text[position:start])
    pieces.append(replacement)
    position = end
pieces.append(design.text[position:])

with open(args.output, "w") as handle:
    handle.write(f"// Written by scripts/netlist_copy.py from {os.path.basename(args.netlist)}\n")
    handle.write("".join(pieces))

left_out = ", ".join(f"{count} {cell}" for cell, count in sorted(dropped.items())) or "no cell"
print(f"netlist_copy: {len(design.instances) - sum(dropped.values())} instances kept, "
      f"{left_out} left out, {', '.join(args.demote) or 'no port'} made internal")
