#!/usr/bin/env python3
"""Own checks of the kit-update ECO against the frozen DEF."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

PHYSICAL = ["TAPCELL*", "FILLER*", "DECAP*"]
MACROS = ["fakeram*", "fakeregfile*"]


def statements(path, sections):
    """Yields (section, text) for each statement of the given DEF sections."""
    section = None
    text = []
    with open(path) as lines:
        for line in lines:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if section is None:
                if word == "DIEAREA":
                    yield "DIEAREA", " ".join(line.split())
                elif word in sections:
                    section = word
                elif word in ("NETS", "SPECIALNETS") and not {"NETS", "SPECIALNETS"} & set(sections):
                    return
                continue
            if word == "END" and line.split()[1:2] == [section]:
                section = None
                continue
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                yield section, " ".join(" ".join(text).split())
                text = []


def read_def(path):
    die = None
    cells = {}
    places = {}
    pins = {}
    for section, text in statements(path, ("COMPONENTS", "PINS")):
        if section == "DIEAREA":
            die = text
        elif section == "COMPONENTS" and text.startswith("- "):
            words = text.split()
            cells[words[1]] = words[2]
            match = re.search(r"\+ (PLACED|FIXED|COVER|FIRM) \( (\S+) (\S+) \) (\S+)", text)
            places[words[1]] = match.groups() if match else None
        elif section == "PINS" and text.startswith("- "):
            pins[text.split()[1]] = text
    if die is None or not cells:
        sys.exit(f"eco_check: no DIEAREA or COMPONENTS in {path}")
    return die, cells, places, pins


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def report(check, misses, summary):
    for line in misses[:20]:
        print(f"MISS  {line}")
    if len(misses) > 20:
        print(f"MISS  ... {len(misses) - 20} more")
    if misses:
        print(f"FAIL {check} {len(misses)} misses, first {misses[0]}; {summary}")
    else:
        print(f"PASS {check} {summary}")
    return 1 if misses else 0


def changes(args):
    _, base, _, _ = read_def(args.base)
    _, eco, _, _ = read_def(args.eco)

    listed = {}
    with open(args.list) as text:
        for line in text:
            words = line.split()
            if not words or words[0] == "instance":
                continue
            if len(words) != 4:
                sys.exit(f"eco_check: unreadable line in {args.list}: {line.strip()}")
            listed[words[0]] = (words[1], words[2], words[3])

    misses = []
    kinds = Counter()
    swaps = Counter()
    names = set(base) | set(eco)
    for name in sorted(names):
        old = base.get(name, "-")
        new = eco.get(name, "-")
        if matches(old, PHYSICAL) or matches(new, PHYSICAL) or old == new:
            if name in listed and old == new:
                misses.append(f"{name} listed as changed, but is {old} in both")
            continue
        if name not in listed:
            misses.append(f"{name} {old} -> {new} not in the list")
            continue
        if listed[name][:2] != (old, new):
            misses.append(f"{name} listed as {listed[name][0]} -> {listed[name][1]}, DEFs give {old} -> {new}")
        kinds[listed[name][2]] += 1
        if matches(old, args.pattern):
            swaps[f"{old} -> {new}"] += 1
    for name in listed:
        if name not in names:
            misses.append(f"{name} listed, but in neither DEF")
    banned = [name for name, master in base.items() if matches(master, args.pattern)]
    for name in banned:
        if matches(eco.get(name, "-"), args.pattern):
            misses.append(f"{name} still {eco[name]}")

    for swap, count in sorted(swaps.items()):
        print(f"swap  {count:6d} {swap}")
    summary = (f"{sum(kinds.values())} changed instances ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
               f"{len(banned)} banned in the start")
    return report("eco-changes", misses, summary)


def frozen(args):
    base_die, base, base_places, base_pins = read_def(args.base)
    eco_die, eco, eco_places, eco_pins = read_def(args.eco)
    misses = []
    if base_die != eco_die:
        misses.append(f"die {eco_die}, was {base_die}")
    macros = [name for name, master in base.items() if matches(master, MACROS)]
    for name in macros:
        if eco.get(name) != base[name] or eco_places.get(name) != base_places[name]:
            misses.append(f"macro {name} at {eco_places.get(name)}, was {base_places[name]}")
    for name in eco:
        if matches(eco[name], MACROS) and name not in base:
            misses.append(f"macro {name} added")
    for name, text in base_pins.items():
        if eco_pins.get(name) != text:
            misses.append(f"pin {name} changed: {eco_pins.get(name, 'missing')[:160]}")
    for name in eco_pins:
        if name not in base_pins:
            misses.append(f"pin {name} added")
    if not macros or not base_pins:
        misses.append("no macros or no pins in the start DEF")
    return report("eco-frozen", misses, f"die, {len(macros)} macros and {len(base_pins)} pins against the start")


def move_macro(args):
    """Copies a DEF with its first macro by name one row (0.27 um) higher."""
    units = None
    macro = None
    for section, text in statements(args.source, ("COMPONENTS",)):
        if section == "COMPONENTS" and matches(text.split()[2], MACROS):
            name = text.split()[1]
            macro = name if macro is None or name < macro else macro
    with open(args.source) as source, open(args.output, "w") as output:
        inside = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            words = line.split()
            if words[:2] == ["-", macro]:
                inside = True
            if inside:
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                if match:
                    y = int(match.group(2)) + round(0.27 * units)
                    line = line[:match.start()] + f"( {match.group(1)} {y} )" + line[match.end():]
                    inside = False
            output.write(line)
    print(f"one macro moved a row up ({macro})")
    print(f"macro: {macro}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("changes", help="the list of changed instances against the two DEFs")
    command.add_argument("base")
    command.add_argument("eco")
    command.add_argument("list")
    command.add_argument("--pattern", action="append", default=[], help="banned cell")
    command = commands.add_parser("frozen", help="die, macros and pins as in the start")
    command.add_argument("base")
    command.add_argument("eco")
    command = commands.add_parser("move-macro", help="self-test input: one macro moved")
    command.add_argument("source")
    command.add_argument("output")
    args = parser.parse_args()
    return {"changes": changes, "frozen": frozen, "move-macro": move_macro}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
