#!/usr/bin/env python3
"""Scan chains of a flat netlist, and the shift testbench for them."""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import SCAN_FLOP, Connectivity, Netlist, lef_outputs  # noqa: E402

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist")
parser.add_argument("--lef", action="append", default=[], help="LEF with the cells' pin directions")
parser.add_argument("--design", default="design.json")
parser.add_argument("--testbench", help="shift testbench to write")
parser.add_argument("--table", help="chain table to write as JSON")
parser.add_argument("--margin", type=int, default=128, help="shift cycles beyond the longest chain")
args = parser.parse_args()

design = Netlist(args.netlist)
try:
    connectivity = Connectivity(design, lef_outputs(args.lef))
except KeyError as error:
    sys.exit(f"scan_chains: {error.args[0]}")
with open(args.design) as handle:
    described = json.load(handle)

# Chains, traced from each scan_out back to the scan_in of the same index
chain_count = len(design.port_bits("scan_out"))
chains = []
on_chain = {}
for index in range(chain_count):
    flops, inversions, problem = connectivity.chain(index)
    clocks = set()
    for flop in flops:
        clocks.add(connectivity.clock(flop))
        on_chain.setdefault(flop.name, []).append(index)
    if problem is None and len(clocks) != 1:
        found = sorted(f"{port} {edge}" for port, edge in clocks if port) or ["no clock port"]
        problem = "mixes clocks or edges: " + ", ".join(found)
    if problem is None and next(iter(clocks))[1] != "rise":
        problem = "shifts on a falling edge"
    chains.append({
        "index": index,
        "length": len(flops),
        "inverts": inversions % 2,
        "clock": next(iter(clocks))[0] if len(clocks) == 1 else None,
        "first": flops[0].name if flops else None,
        "last": flops[-1].name if flops else None,
        "problem": problem,
    })

# Every scan flop on exactly one chain
scan_flops = [instance.name for instance in design.instances if SCAN_FLOP.match(instance.cell)]
missing = [name for name in scan_flops if name not in on_chain]
doubled = [name for name, indices in on_chain.items() if len(indices) > 1]

failed = False
for chain in chains:
    polarity = "inverting" if chain["inverts"] else "non-inverting"
    line = f"chain {chain['index']}: {chain['length']} flops on {chain['clock'] or '?'}, {polarity}"
    if chain["problem"]:
        line += f", broken: {chain['problem']}"
        failed = True
    print(line)
print(f"scan flops: {len(scan_flops)}, on chains: {sum(c['length'] for c in chains)}, "
      f"on none: {len(missing)}, on two: {len(doubled)}")
for name in missing[:5]:
    print(f"  on no chain: {name}")
for name in doubled[:5]:
    print(f"  on two chains: {name}")
failed = failed or bool(missing) or bool(doubled) or not scan_flops

if args.table:
    with open(args.table, "w") as handle:
        json.dump({"netlist": args.netlist, "chains": chains, "scan_flops": len(scan_flops),
                   "on_none": len(missing), "on_two": len(doubled)}, handle, indent=1)

# Shift testbench
if args.testbench:
    clocks = [clock["port"] for clock in described["clocks"]]
    resets = [described["reset"]] + described.get("more_resets", [])
    inactive = {reset["port"]: 1 if reset["active"] == "low" else 0 for reset in resets}
    cycles = max(chain["length"] for chain in chains) + args.margin
    lines = [
        f"// Written by scripts/scan_chains.py from {os.path.basename(args.netlist)}",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {chain_count};",
        f"  localparam int CYCLES = {cycles};",
        "",
    ]
    connections = []
    for port in design.port_order:
        direction = design.ports[port]
        width = design.widths.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "output":
            lines.append(f"  wire {vector}{port};")
        else:
            value = "1'b1" if port == "scan_en" else f"1'b{inactive[port]}" if port in inactive else "'0"
            lines.append(f"  logic {vector}{port} = {value};")
        connections.append(f"    .{port}({port})")
    lines += [
        "",
        f"  {design.module} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  int length [CHAINS];",
        "  logic [CHAINS-1:0] inverts;",
        "  logic [CHAINS-1:0] sent [CYCLES];",
        "  int compared [CHAINS];",
        "  int wrong [CHAINS];",
        "  logic [31:0] state = 32'h2545f491;",
        "  int total_wrong;",
        "",
        "  initial begin",
    ]
    for chain in chains:
        lines.append(f"    length[{chain['index']}] = {chain['length']};")
    lines.append(f"    inverts = {chain_count}'b" + "".join(str(c["inverts"]) for c in reversed(chains)) + ";")
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      compared[chain] = 0;",
        "      wrong[chain] = 0;",
        "    end",
        "",
        "    // Data changes while the clocks are low, the outputs are read before the next rise",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      state = state ^ (state << 13);",
        "      state = state ^ (state >> 17);",
        "      state = state ^ (state << 5);",
        "      scan_in = state[CHAINS-1:0];",
        "      sent[cycle] = state[CHAINS-1:0];",
        "      #5;",
    ]
    lines.append("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    lines += [
        "      #4;",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (length[chain] > 0 && cycle - length[chain] + 1 >= 0) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (sent[cycle - length[chain] + 1][chain] ^ inverts[chain])) begin",
        "            if (wrong[chain] < 3)",
        "              $display(\"chain %0d: cycle %0d gives %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       sent[cycle - length[chain] + 1][chain] ^ inverts[chain]);",
        "            wrong[chain]++;",
        "          end",
        "        end",
        "      end",
        "      #1;",
    ]
    lines.append("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    lines += [
        "    end",
        "",
        "    total_wrong = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"SHIFT chain %0d: %0d flops, %0d bits compared, %0d wrong\", chain, length[chain],",
        "               compared[chain], wrong[chain]);",
        "      total_wrong += wrong[chain] + (compared[chain] == 0);",
        "    end",
        "    if (total_wrong == 0) $display(\"SHIFT PASS %0d chains, %0d cycles\", CHAINS, CYCLES);",
        "    else $display(\"SHIFT FAIL %0d wrong bits\", total_wrong);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(args.testbench, "w") as handle:
        handle.write("\n".join(lines))

sys.exit(1 if failed else 0)
