#!/usr/bin/env python3
"""Simulation models of the kit's cells in every Vt flavour that the netlists use.

The platform ships the RVT models only. Each flavour's copy is the same text
with the cell names renamed, written outside the repository."""
import argparse
import glob
import os
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("model_dir", help="the platform's verilog/stdcell folder")
parser.add_argument("output", help="file to write")
parser.add_argument("--flavours", default="R L SL")
args = parser.parse_args()

sources = sorted(path for path in glob.glob(os.path.join(args.model_dir, "asap7sc7p5t_*.v")))
sources.append(os.path.join(args.model_dir, "empty.v"))
texts = []
for path in sources:
    with open(path) as handle:
        texts.append(handle.read())

with open(args.output, "w") as handle:
    handle.write(f"// Written by scripts/cell_models.py from {args.model_dir}\n")
    for flavour in args.flavours.split():
        for path, text in zip(sources, texts):
            handle.write(f"\n// {os.path.basename(path)} as flavour {flavour}\n")
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
