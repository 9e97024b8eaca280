#!/usr/bin/env python3
"""Instance counts by cell of a DEF or a flat netlist, judged as Vt mix or as banned cells."""
import argparse
import fnmatch
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, open_text  # noqa: E402


def def_cells(path):
    """Cell of every component in a DEF."""
    cells = Counter()
    inside = False
    expect_master = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                inside = words[0] == "COMPONENTS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                return cells
            for position, word in enumerate(words):
                if expect_master:
                    cells[word] += 1
                    expect_master = False
                elif word == "-" and position == 0:
                    if len(words) > 2:
                        cells[words[2]] += 1
                    else:
                        expect_master = True
                    break
    sys.exit(f"cell_count: {path} has no complete COMPONENTS section")


def cell_counts(path):
    if path.endswith((".def", ".def.gz")):
        return def_cells(path)
    return Counter(instance.cell for instance in Netlist(path).instances)


def matching(cells, patterns):
    return Counter({cell: count for cell, count in cells.items()
                    if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)})


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("check", choices=["vt-mix", "banned-cells"])
parser.add_argument("layout", help="DEF or flat Verilog netlist")
parser.add_argument("--name", help="check name on the verdict line")
parser.add_argument("--source", help="what the layout was written from, for the verdict line")
parser.add_argument("--pattern", action="append", default=[], help="cells counted: the fast Vt, or the banned cells")
parser.add_argument("--physical", action="append", default=[], help="fill, tap and decap cells")
parser.add_argument("--limit", type=float, default=32.0, help="highest share of the fast Vt in percent")
parser.add_argument("--report", action="store_true", help="print the count without failing on it")
args = parser.parse_args()

name = args.name or args.check
where = args.source or os.path.basename(args.layout)
if not os.path.isfile(args.layout):
    print(f"FAIL {name} {args.layout} does not exist")
    sys.exit(1)
cells = cell_counts(args.layout)
total = sum(cells.values())
if total == 0:
    print(f"FAIL {name} {where} holds no instance")
    sys.exit(1)

if args.check == "vt-mix":
    physical = sum(matching(cells, args.physical).values())
    fast_all = sum(matching(cells, args.pattern).values())
    logic = Counter({cell: count for cell, count in cells.items()
                     if cell not in matching(cells, args.physical)})
    fast_logic = sum(matching(logic, args.pattern).values())
    share_logic = 100.0 * fast_logic / max(total - physical, 1)
    share_all = 100.0 * fast_all / total
    # Leaving fill, tap and decap cells out raises the share unless they are
    # SLVT themselves, so both readings are worked out and the higher is judged.
    judged = max(share_logic, share_all)
    reading = "without" if share_logic >= share_all else "with"
    verdict = "PASS" if judged <= args.limit else "FAIL"
    print(f"{verdict} {name} SLVT {fast_logic} of {total - physical} instances without fill, tap and decap "
          f"({share_logic:.2f}%), {fast_all} of {total} with them ({share_all:.2f}%); "
          f"judged {reading} them against {args.limit:g}%; {where}")
    sys.exit(0 if verdict == "PASS" else 1)

banned = matching(cells, args.pattern)
count = sum(banned.values())
listing = ", ".join(f"{cell} {number}" for cell, number in sorted(banned.items()))
if args.report:
    print(f"INFO {name} {count} banned instances of {total} in {where}" + (f": {listing}" if listing else ""))
    sys.exit(0)
verdict = "PASS" if count == 0 else "FAIL"
print(f"{verdict} {name} {count} banned instances of {total} in {where}" + (f": {listing}" if listing else ""))
sys.exit(0 if count == 0 else 1)
