#!/usr/bin/env python3
"""Fails on a flow check that fails and is not listed in signoff/pending."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--pending", required=True)
parser.add_argument("--logs", nargs="+", required=True)
parser.add_argument("--reports", nargs="+", required=True)
args = parser.parse_args()

# Router markers and negative slack may stand while they are listed as
# pending. Every other check must pass.
waivable = {"slack", "routing:router_violations"}

pending = set()
path = Path(args.pending)
if path.exists():
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            pending.add(line.split()[0])

failures = []
for report in args.reports:
    path = Path(report)
    if not path.exists() or not path.read_text().strip():
        failures.append(f"{report}: missing, the check did not run")
        continue
    for line in path.read_text().splitlines():
        print(line)
        check, item, figure, result = line.split()
        if result == "ok":
            continue
        key = f"{args.design}:{check}:{item}"
        if (check in waivable or f"{check}:{item}" in waivable) and key in pending:
            print(f"  pending: {key}")
            continue
        failures.append(f"{key} {figure}")

# A constraint that matches nothing is only a warning of the timer.
unmatched = re.compile(r"WARNING.*(not found|matches no|no objects matched)", re.I)
for log in args.logs:
    path = Path(log)
    if not path.exists():
        failures.append(f"{log}: missing")
        continue
    for line in path.read_text(errors="replace").splitlines():
        if unmatched.search(line):
            failures.append(f"{args.design}:sdc:unmatched {line.strip()}")

for failure in failures:
    print(f"FAIL {failure}")
print(f"flow checks: {len(failures)} failing")
sys.exit(1 if failures else 0)
