#!/usr/bin/env python3
"""The newest layout database of the flow, or the synthesized netlist where there is none."""
import os
import sys

results = sys.argv[1]
stages = ["6_final.v", "6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
found = [os.path.join(results, name) for name in stages if os.path.isfile(os.path.join(results, name))]
if found:
    # The latest write wins, and a later stage wins a tie
    newest = max(found, key=lambda path: (os.path.getmtime(path), -found.index(path)))
    print(newest)
elif os.path.isfile(os.path.join(results, "1_synth.v")):
    print(os.path.join(results, "1_synth.v"))
else:
    sys.exit(f"newest_layout: no layout and no netlist in {results}")
