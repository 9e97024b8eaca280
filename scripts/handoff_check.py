#!/usr/bin/env python3
"""Checks that the views of one release agree on the design and its ports."""

import argparse
import os
import re
import sys

DESIGN = "cuatrix_iq"
CORNERS = ("SS", "TT", "FF")
SUPPLIES = {"VDD", "VSS"}


def expand(declared, width):
    if not width:
        return [declared]
    high, low = (int(number) for number in width.split(":"))
    step = 1 if high >= low else -1
    return [f"{declared}[{bit}]" for bit in range(low, high + step, step)]


def lef_pins(path, misses):
    text = open(path).read()
    if not re.search(rf"^MACRO {DESIGN}\s*$", text, re.M):
        misses.append(f"{path}: no MACRO {DESIGN}")
    return set(re.findall(r"^  PIN (\S+)\s*$", text, re.M))


def liberty_pins(path, misses):
    text = open(path).read()
    if f'cell ("{DESIGN}")' not in text and f"cell ({DESIGN})" not in text:
        misses.append(f"{path}: no cell {DESIGN}")
    if "minimum_period" not in text:
        misses.append(f"{path}: no minimum period on the clock pin")
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M))


def netlist_ports(path, misses):
    ports = set()
    with open(path) as handle:
        head = handle.readline()
        if not head.startswith(f"module {DESIGN} "):
            misses.append(f"{path}: does not start with module {DESIGN}")
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+:\d+)\])?\s*(\S+);", line)
            if match:
                ports.update(expand(match.group(3), match.group(2)))
            elif re.match(r"\s*(wire|[A-Za-z]\w* \S+ \()", line):
                break
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of one release")
    args = parser.parse_args()
    folder = args.folder

    names = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_supplies.v",
             f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc", "signoff.txt", "signoff_report.json"]
    names += [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    misses = [f"{name}: missing or empty" for name in names
              if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0]
    if misses:
        print("\n".join(f"MISS  {miss}" for miss in misses))
        sys.exit(1)

    def path(name):
        return os.path.join(folder, name)

    lef = lef_pins(path(f"{DESIGN}.lef"), misses)
    if not SUPPLIES <= lef:
        misses.append(f"{DESIGN}.lef: no supply pins {' '.join(sorted(SUPPLIES - lef))}")
    signals = lef - SUPPLIES

    views = {f"{DESIGN}_{corner}.lib": liberty_pins(path(f"{DESIGN}_{corner}.lib"), misses) for corner in CORNERS}
    views[f"{DESIGN}.v"] = netlist_ports(path(f"{DESIGN}.v"), misses)
    supplied = netlist_ports(path(f"{DESIGN}_supplies.v"), misses)
    if not SUPPLIES <= supplied:
        misses.append(f"{DESIGN}_supplies.v: no supply ports")
    views[f"{DESIGN}_supplies.v"] = supplied - SUPPLIES
    for name, ports in views.items():
        if ports != signals:
            extra = sorted(ports - signals)[:3]
            lost = sorted(signals - ports)[:3]
            misses.append(f"{name}: {len(ports)} ports against {len(signals)} signal pins of the LEF"
                          f" (not in the LEF: {extra}, not here: {lost})")

    for corner in CORNERS:
        with open(path(f"{DESIGN}_{corner}.spef")) as handle:
            head = handle.read(4096)
        if f'*DESIGN "{DESIGN}"' not in head:
            misses.append(f"{DESIGN}_{corner}.spef: no *DESIGN \"{DESIGN}\" in its header")

    for mode, period in (("func", 952), ("shift", 10000)):
        text = open(path(f"{DESIGN}_{mode}.sdc")).read()
        clock = re.search(r"create_clock -name clk -period (\S+)", text)
        if not clock or abs(float(clock.group(1)) - period) > 0.01:
            misses.append(f"{DESIGN}_{mode}.sdc: clk is not created at {period} ps")
        if "-name pclk" not in text:
            misses.append(f"{DESIGN}_{mode}.sdc: no pclk")

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        sys.exit(1)
    print(f"handoff check: {folder} has every view, and the LEF, the three models and both netlists"
          f" agree on {len(signals)} signal ports")


if __name__ == "__main__":
    main()
