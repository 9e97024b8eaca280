#!/usr/bin/env python3
"""Sign-off record of a release: verdict and main figures from report.json."""

import argparse
import json
import sys

# (key, label, scale, unit)
FIGURES = [
    ("setup_slack_ns", "Setup slack, worst corner and mode", 1000, "ps"),
    ("setup_slack_func_SS_ns", "Setup slack, func at SS", 1000, "ps"),
    ("setup_slack_func_TT_ns", "Setup slack, func at TT", 1000, "ps"),
    ("setup_slack_func_FF_ns", "Setup slack, func at FF", 1000, "ps"),
    ("hold_slack_ns", "Hold slack, worst corner and mode", 1000, "ps"),
    ("hold_slack_func_SS_ns", "Hold slack, func at SS", 1000, "ps"),
    ("hold_slack_func_TT_ns", "Hold slack, func at TT", 1000, "ps"),
    ("hold_slack_func_FF_ns", "Hold slack, func at FF", 1000, "ps"),
    ("clock_arrival_clk_func_SS_ns", "Mean clk arrival at the registers, SS", 1000, "ps"),
    ("clock_arrival_clk_func_TT_ns", "Mean clk arrival at the registers, TT", 1000, "ps"),
    ("clock_arrival_clk_func_FF_ns", "Mean clk arrival at the registers, FF", 1000, "ps"),
    ("clock_arrival_pclk_func_SS_ns", "Mean pclk arrival at the registers, SS", 1000, "ps"),
    ("clock_skew_ns", "Clock skew", 1000, "ps"),
    ("port_skew_ns", "Port skew", 1000, "ps"),
    ("clock_slew_ps", "Clock-pin slew", 1, "ps"),
    ("ir_drop_pct", "Static IR drop", 1, "%"),
    ("ir_drop_mv", "Static IR drop", 1, "mV"),
    ("power_mw", "Power at the workload", 1, "mW"),
    ("macro_power_mw", "Power of the macros", 1, "mW"),
    ("leakage_power_mw", "Leakage", 1, "mW"),
    ("drc_violations", "DRC markers", 1, ""),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the release's sign-off run")
    parser.add_argument("release", help="name of the release")
    parser.add_argument("out", help="record to write")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"handoff_record: no sign-off record for {args.release}: {error}")

    missing = [key for key in ("verdict", "checks", "figures") if key not in report]
    figures = report.get("figures", {})
    missing += [key for key, *_ in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        sys.exit(f"handoff_record: {args.report} lacks {', '.join(missing)}")

    def named(status):
        return ", ".join(sorted(name for name, check in report["checks"].items() if check.get("status") == status)) or "none"

    lines = [
        f"Sign-off record of {args.release}",
        f"made by scripts/handoff_record.py from {args.report}",
        "",
        f"Verdict: {report['verdict']}",
        f"Checks failed: {named('fail')}",
        f"Checks not applicable: {named('n/a')}",
        f"Checks not run: {', '.join(report.get('not_run', [])) or 'none'}",
        "",
    ]
    width = max(len(label) for _, label, *_ in FIGURES)
    for key, label, scale, unit in FIGURES:
        value = figures[key] * scale
        text = f"{value:.0f}" if unit == "" else f"{value:.1f} {unit}"
        lines.append(f"{label:<{width}}  {text}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: {args.release} sign-off verdict {report['verdict']}")


if __name__ == "__main__":
    main()
