#!/usr/bin/env python3
"""Checks the views of one release: ports, headers, and clock minimum periods against the sign-off limits."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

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


def limit_period(limits, mode, clock):
    """Period in ps of the first [[timing.clock]] entry that names the clock in the mode."""
    for entry in limits.get("timing", {}).get("clock", []):
        if fnmatch.fnmatchcase(clock, entry["name"]) and mode in entry.get("modes", [mode]):
            return entry["period_ns"] * 1000.0
    return None


def named_clocks(limits, mode):
    return [entry["name"] for entry in limits.get("timing", {}).get("clock", [])
            if not any(mark in entry["name"] for mark in "*?[") and mode in entry.get("modes", [mode])]


def group_end(text, start):
    """Index just past the brace that closes the group whose opening brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def pin_group(text, pin):
    """(start, end) of the pin group of a scalar pin, or None."""
    match = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', text, re.M)
    if not match:
        return None
    return match.start(), group_end(text, match.start())


def minimum_period_groups(text, start, end):
    """(start, end) of each timing group of type minimum_period between start and end."""
    spans = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", text[start:end]):
        group_start = start + match.start()
        group_stop = group_end(text, group_start)
        if re.search(r"timing_type\s*:\s*minimum_period\s*;", text[group_start:group_stop]):
            spans.append((group_start, group_stop))
    return spans


def time_unit_ps(text):
    match = re.search(r'time_unit\s*:\s*"?\s*1\s*(ps|ns)\s*"?\s*;', text)
    if not match:
        raise ValueError("no time_unit of 1ps or 1ns")
    return 1.0 if match.group(1) == "ps" else 1000.0


def minimum_period_ps(text, pin):
    """Largest minimum period stated on the pin, in ps: the pin's min_period attribute
    or the values of its minimum_period timing groups. None if it states none."""
    span = pin_group(text, pin)
    if not span:
        return None
    start, end = span
    values = [float(value) for value in re.findall(r"\bmin_period\s*:\s*([-+0-9.eE]+)\s*;", text[start:end])]
    for group_start, group_stop in minimum_period_groups(text, start, end):
        for listed in re.findall(r'values\s*\(\s*"([^"]*)"', text[group_start:group_stop]):
            values += [float(value) for value in listed.split(",") if value.strip()]
    if not values:
        return None
    return max(values) * time_unit_ps(text)


def liberty_pins(path, misses, clocks):
    """Ports of the model; clocks maps each clock to the period that its minimum period must not exceed."""
    text = open(path).read()
    name = os.path.basename(path)
    if f'cell ("{DESIGN}")' not in text and f"cell ({DESIGN})" not in text:
        misses.append(f"{name}: no cell {DESIGN}")
    for clock, period in clocks.items():
        if not pin_group(text, clock):
            misses.append(f"{name}: no pin {clock}")
            continue
        try:
            least = minimum_period_ps(text, clock)
        except ValueError as error:
            misses.append(f"{name}: {error}")
            continue
        if least is None:
            misses.append(f"{name}: no minimum period on the {clock} pin")
        elif least > period + 0.0005:
            misses.append(f"{name}: minimum period of {clock} is {least:.1f} ps, above the {period:.1f} ps of the sign-off limits")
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
    parser.add_argument("--limits", required=True, help="sign-off limits of the release (TOML)")
    args = parser.parse_args()
    folder = args.folder
    with open(args.limits, "rb") as handle:
        limits = tomllib.load(handle)
    clocks = {clock: limit_period(limits, "func", clock) for clock in named_clocks(limits, "func")}
    if "clk" not in clocks:
        print(f"MISS  {args.limits}: no period for clk in mode func")
        sys.exit(1)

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

    views = {f"{DESIGN}_{corner}.lib": liberty_pins(path(f"{DESIGN}_{corner}.lib"), misses, clocks) for corner in CORNERS}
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

    for mode in ("func", "shift"):
        period = limit_period(limits, mode, "clk")
        text = open(path(f"{DESIGN}_{mode}.sdc")).read()
        clock = re.search(r"create_clock -name clk -period (\S+)", text)
        if period is None or not clock or abs(float(clock.group(1)) - period) > 0.01:
            misses.append(f"{DESIGN}_{mode}.sdc: clk is not created at {period} ps of the sign-off limits")
        if "-name pclk" not in text:
            misses.append(f"{DESIGN}_{mode}.sdc: no pclk")

    for miss in misses:
        print(f"MISS  {miss}")
    if misses:
        sys.exit(1)
    periods = ", ".join(f"{corner} {minimum_period_ps(open(path(f'{DESIGN}_{corner}.lib')).read(), 'clk'):.1f}"
                        for corner in CORNERS)
    print(f"handoff check: {folder} has every view, and the LEF, the three models and both netlists"
          f" agree on {len(signals)} signal ports")
    print(f"handoff check: minimum period of clk {periods} ps, within the {clocks['clk']:.1f} ps of {args.limits}")


if __name__ == "__main__":
    main()
