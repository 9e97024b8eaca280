#!/usr/bin/env python3
"""Sets the minimum periods of a timing model to those of its register paths."""

import argparse
import math
import os
import re
import sys

from handoff_check import minimum_period_groups, minimum_period_ps, pin_group, time_unit_ps


def read_periods(path):
    """{clock: period in ps} from the lines 'time_unit SECONDS' and 'CLOCK PERIOD'."""
    scale = None
    periods = {}
    for line in open(path):
        words = line.split()
        if len(words) != 2:
            continue
        if words[0] == "time_unit":
            scale = float(words[1])
        else:
            periods[words[0]] = float(words[1])
    if scale is None:
        raise ValueError(f"{path}: no time_unit line")
    # The timer gives its unit in single precision (1e-12 reads 9.99999996e-13).
    to_ps = 10.0 ** round(math.log10(scale) + 12)
    return {clock: period * to_ps for clock, period in periods.items()}


def set_period(text, clock, value):
    """The text with every minimum period of the clock pin set to value (in the view's unit).
    A pin that states none gets a minimum_period group of its own."""
    figure = f"{value:.5f}"
    start, end = pin_group(text, clock)
    pin = text[start:end]
    groups = minimum_period_groups(pin, 0, len(pin))
    for group_start, group_stop in reversed(groups):
        group = re.sub(r'values\s*\(\s*"[^"]*"\s*\)', f'values("{figure}")', pin[group_start:group_stop])
        pin = pin[:group_start] + group + pin[group_stop:]
    pin, attributes = re.subn(r"(\bmin_period\s*:\s*)[-+0-9.eE]+(\s*;)", rf"\g<1>{figure}\g<2>", pin)
    if not groups and not attributes:
        indent = pin[:pin.index("pin")].split("\n")[-1]
        inner = indent + "  "
        pin = (pin[:-1].rstrip(" ")
               + f"{inner}timing() {{\n"
               + f'{inner}  related_pin : "{clock}";\n'
               + f"{inner}  timing_type : minimum_period;\n"
               + "".join(f'{inner}  {edge}_constraint(scalar) {{\n{inner}    values("{figure}");\n{inner}  }}\n'
                         for edge in ("rise", "fall"))
               + f"{inner}}}\n{indent}}}")
    return text[:start] + pin + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty view as the model writer wrote it")
    parser.add_argument("periods", help="figures of handoff_corner.tcl")
    parser.add_argument("out", help="Liberty view to write")
    args = parser.parse_args()

    text = open(args.model).read()
    unit = time_unit_ps(text)
    changes = []
    for clock, period in read_periods(args.periods).items():
        if not pin_group(text, clock):
            continue
        written = minimum_period_ps(text, clock)
        text = set_period(text, clock, period / unit)
        before = "none" if written is None else f"{written:.1f} ps"
        changes.append(f"{clock} {period:.1f} ps (write_timing_model gave {before})")
    if not changes:
        print(f"handoff_period: {args.periods} names no clock pin of {args.model}")
        sys.exit(1)

    note = ("/* Minimum periods set by scripts/handoff_period.py from the register paths of each clock,"
            " timed in the model's own session with sign-off's port drivers: " + ", ".join(changes) + ". */\n")
    first = text.index("\n", text.index("*/")) + 1 if text.startswith("/*") else 0
    text = text[:first] + note + text[first:]

    with open(args.out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(args.out + ".tmp", args.out)
    print(f"handoff_period: {os.path.basename(args.out)}: {', '.join(changes)}")


if __name__ == "__main__":
    main()
