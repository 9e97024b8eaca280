#!/usr/bin/env python3
"""Cell count of a flat netlist by top-level unit instance (u_*), and its Vt mix.

Registers and macros carry their unit in their names. A gate is counted with
the unit of the nearest register, macro or output port that it feeds."""
import re
import sys
from collections import Counter, deque

netlist = sys.argv[1]
text = open(netlist).read()
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
outputs = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def bits(expression):
    return [part.strip() for part in expression.strip("{} ").split(",") if part.strip()]


cells = {}
driver = {}
for match in statement.finditer(text):
    cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
    if cell in keywords:
        continue
    inputs = []
    for pin, nets in connection.findall(body):
        for net in bits(nets):
            if pin in outputs:
                driver[net] = name
            else:
                inputs.append(net)
    cells[name] = (cell, inputs)


def is_anchor(cell):
    return cell.startswith(("DFF", "SDF", "fake", "ICG"))


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") and "." in name else "(top)"


# Nearest anchor by a breadth-first walk backwards from every anchor at once
unit = {}
queue = deque()
for name, (cell, _) in cells.items():
    if is_anchor(cell):
        unit[name] = unit_of(name)
        queue.append(name)
for port_net in re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M):
    for net, source in driver.items():
        if (net == port_net or net.startswith(port_net + "[")) and source not in unit:
            unit[source] = "(top)"
            queue.append(source)
while queue:
    name = queue.popleft()
    for net in cells[name][1]:
        source = driver.get(net)
        if source is not None and source not in unit:
            unit[source] = unit[name]
            queue.append(source)

units = Counter()
flops = Counter()
flavours = Counter()
macros = Counter()
for name, (cell, _) in cells.items():
    if cell.startswith("fake"):
        macros[cell] += 1
        continue
    owner = unit.get(name, "(unread)")
    units[owner] += 1
    if cell.startswith(("DFF", "SDF")):
        flops[owner] += 1
    flavour = re.search(r"_ASAP7_75t_(\w+)$", cell)
    flavours[flavour.group(1) if flavour else "other"] += 1

total = sum(units.values())
print(f"# made by flow/scripts/count_cells.py from {netlist}")
print(f"{'unit':<14}{'cells':>9}{'flops':>9}")
for owner, count in sorted(units.items()):
    print(f"{owner:<14}{count:>9}{flops[owner]:>9}")
print(f"{'total':<14}{total:>9}{sum(flops.values()):>9}")
print("macros: " + ", ".join(f"{count} {cell}" for cell, count in sorted(macros.items())))
print("flavours: " + ", ".join(f"{name} {count} ({100.0 * count / total:.1f}%)"
                               for name, count in sorted(flavours.items())))
