#!/usr/bin/env python3
"""Faulty copies of the real netlist and DEF, on which each design check must fail."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import INVERTING, PASSING, SCAN_FLOP, Connectivity, Netlist, lef_outputs  # noqa: E402

OPPOSITE = {"AND2": "OR2", "OR2": "AND2", "AND3": "OR3", "OR3": "AND3", "NAND2": "NOR2",
            "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2", "AO21": "OA21", "OA21": "AO21",
            "AO22": "OA22", "OA22": "AO22", "AOI21": "OAI21", "OAI21": "AOI21",
            "AOI22": "OAI22", "OAI22": "AOI22"}
CELL = re.compile(r"^([A-Z]+[0-9]*)(x\w+_ASAP7_75t_\w+)$")


def write(path, text, source):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"bad_inputs: wrote {path} from {os.path.basename(source)}")


def replace_in_statement(text, statement, old, new):
    body = text[statement.start:statement.end]
    if body.count(old) != 1:
        sys.exit(f"bad_inputs: cannot edit {old} in {body[:80]}")
    return text[:statement.start] + body.replace(old, new) + text[statement.end:]


def changed_gate(args):
    """Follows output ports back through buffers to their register, and changes
    the gate at its D pin, so that the change reaches a port in one clock."""
    design = Netlist(args.netlist)
    outputs = lef_outputs(args.lef)
    connectivity = Connectivity(design, outputs)
    for port in design.port_order:
        if design.ports[port] != "output" or port == "scan_out":
            continue
        if args.port and port != args.port:
            continue
        for bit in design.port_bits(port):
            net = connectivity.resolve(bit)
            found = connectivity.driver.get(net)
            while found and (PASSING.match(found[0].cell) or INVERTING.match(found[0].cell)):
                net = connectivity.resolve(connectivity.single(found[0], "A"))
                found = connectivity.driver.get(net)
            if not found or not SCAN_FLOP.match(found[0].cell) and not found[0].cell.startswith("DFF"):
                continue
            register = found[0]
            gate = connectivity.driver.get(connectivity.resolve(connectivity.single(register, "D")))
            if not gate:
                continue
            match = CELL.match(gate[0].cell)
            if not match or match.group(1) not in OPPOSITE:
                continue
            other = OPPOSITE[match.group(1)] + match.group(2)
            if other not in outputs:
                continue
            text = design.text[:gate[0].statement.start] + other + \
                design.text[gate[0].statement.start + len(gate[0].cell):]
            print(f"bad_inputs: {gate[0].name} becomes {other} (was {gate[0].cell}), "
                  f"at the D pin of {register.name}, which drives {bit}")
            write(args.output, text, args.netlist)
            print(f"register: {register.name.lstrip(chr(92))}")
            return
    sys.exit("bad_inputs: no output register has a gate that can be turned")


def broken_chain(args):
    design = Netlist(args.netlist)
    connectivity = Connectivity(design, lef_outputs(args.lef))
    flops, _, problem = connectivity.chain(args.chain)
    if problem or len(flops) < 3:
        sys.exit(f"bad_inputs: chain {args.chain} is not whole to start with ({problem})")
    flop = flops[len(flops) // 2]
    pin = "".join(flop.pins["SI"])
    statement = flop.statement
    body = design.text[statement.start:statement.end]
    edited = re.sub(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", body, count=1)
    text = design.text[:statement.start] + edited + design.text[statement.end:]
    print(f"bad_inputs: chain {args.chain} is tied low at the SI pin of {flop.name}, "
          f"flop {len(flops) // 2 + 1} of {len(flops)} (was {pin})")
    write(args.output, text, args.netlist)


def def_components(lines):
    """Line numbers and cells of DEF components, as (line, name, cell)."""
    inside = False
    found = []
    for number, line in enumerate(lines):
        words = line.split()
        if not inside:
            inside = bool(words) and words[0] == "COMPONENTS"
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            return found
        if len(words) > 2 and words[0] == "-":
            found.append((number, words[1], words[2]))
    sys.exit("bad_inputs: the DEF has no complete COMPONENTS section")


def set_cell(lines, number, old, new):
    words = lines[number].split(" ")
    position = words.index(old)
    words[position] = new
    lines[number] = " ".join(words)


def slvt_swap(args):
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    components = def_components(lines)
    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    logic = [c for c in components if not physical.match(c[2])]
    fast = sum(c[2].endswith("_ASAP7_75t_SL") for c in logic)
    needed = math.ceil(args.share / 100.0 * len(logic)) - fast
    swapped = 0
    for number, name, cell in logic:
        if swapped >= needed:
            break
        if re.search(r"_ASAP7_75t_[LR]$", cell):
            set_cell(lines, number, cell, re.sub(r"_(L|R)$", "_SL", cell))
            swapped += 1
    print(f"bad_inputs: {swapped} cells made SLVT, {fast + swapped} of {len(logic)} in all")
    write(args.output, "\n".join(lines), args.def_file)


def banned_swap(args):
    with open(args.def_file) as handle:
        lines = handle.read().split("\n")
    components = def_components(lines)
    allowed = [(re.compile(r"^BUFx2_(ASAP7_75t_\w+)$"), r"BUFx3_\1"),
               (re.compile(r"^HB1xp67_(ASAP7_75t_\w+)$"), r"HB2xp67_\1"),
               (re.compile(r"^INVxp33_(ASAP7_75t_\w+)$"), r"INVxp67_\1"),
               (re.compile(r"^(SDF[HL]x\d+_ASAP7_75t)_SL$"), r"\1_L")]
    cleaned = 0
    for number, name, cell in components:
        for pattern, replacement in allowed:
            if pattern.match(cell):
                set_cell(lines, number, cell, pattern.sub(replacement, cell))
                cleaned += 1
                break
    print(f"bad_inputs: {cleaned} banned cells replaced")
    write(args.clean, "\n".join(lines), args.def_file)
    for number, name, cell in def_components(lines):
        if re.match(r"^BUFx[3-9]", cell):
            new = re.sub(r"^BUFx\d+f?", "BUFx2", cell)
            set_cell(lines, number, cell, new)
            print(f"bad_inputs: {name} becomes {new} (was {cell})")
            write(args.one, "\n".join(lines), args.def_file)
            return
    sys.exit("bad_inputs: no buffer to turn into a BUFx2")


def moved_pin(args):
    """Moves one port's pin to the middle of the north edge."""
    with open(args.def_file) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not die or not pins:
        sys.exit("bad_inputs: no DIEAREA or PINS section")
    port = re.search(r"^\s*- " + re.escape(args.port) + r" \+ NET .*?;\s*$", pins.group(1), re.M | re.S)
    if not port:
        sys.exit(f"bad_inputs: no pin {args.port}")
    body = port.group(0)
    placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", body)
    if not placed:
        sys.exit(f"bad_inputs: pin {args.port} is not placed")
    x = (int(die.group(1)) + int(die.group(3))) // 2
    y = int(die.group(4))
    moved = body.replace(placed.group(0), f"+ {placed.group(1)} ( {x} {y} ) S")
    start = pins.start(1) + port.start()
    text = text[:start] + moved + text[start + len(body):]
    print(f"bad_inputs: pin {args.port} moved from ( {placed.group(2)} {placed.group(3)} ) to ( {x} {y} )")
    write(args.output, text, args.def_file)


def high_wire(args):
    """Moves the first routed segment of one signal net to a layer above the routing layers."""
    with open(args.def_file) as handle:
        text = handle.read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("bad_inputs: no NETS section")
    segment = re.search(r"(\+ ROUTED|NEW) M[2-7] ", nets.group(1))
    if not segment:
        sys.exit("bad_inputs: no routed signal net")
    start = nets.start(1) + segment.start()
    old = segment.group(0)
    new = f"{segment.group(1)} {args.layer} "
    text = text[:start] + new + text[start + len(old):]
    name = re.findall(r"^\s*- (\S+)", nets.group(1)[:segment.start()], re.M)[-1]
    print(f"bad_inputs: net {name} has a segment on {args.layer}")
    write(args.output, text, args.def_file)


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("gate", help="one gate before an output register takes the opposite function")
command.add_argument("netlist")
command.add_argument("output")
command.add_argument("--lef", action="append", default=[])
command.add_argument("--port", help="only this output port")
command.set_defaults(run=changed_gate)
command = commands.add_parser("chain", help="one link in the middle of a scan chain is tied low")
command.add_argument("netlist")
command.add_argument("output")
command.add_argument("--lef", action="append", default=[])
command.add_argument("--chain", type=int, default=3)
command.set_defaults(run=broken_chain)
command = commands.add_parser("slvt", help="cells become SLVT up to a share above the limit")
command.add_argument("def_file")
command.add_argument("output")
command.add_argument("--share", type=float, default=40.0, help="SLVT share to reach in percent")
command.set_defaults(run=slvt_swap)
command = commands.add_parser("banned", help="banned cells become allowed ones, then one buffer a BUFx2")
command.add_argument("def_file")
command.add_argument("clean")
command.add_argument("one")
command.set_defaults(run=banned_swap)
command = commands.add_parser("pin", help="one port's pin moves to the middle of the north edge")
command.add_argument("def_file")
command.add_argument("output")
command.add_argument("--port", default="clk")
command.set_defaults(run=moved_pin)
command = commands.add_parser("wire", help="one signal net gets a segment above the routing layers")
command.add_argument("def_file")
command.add_argument("output")
command.add_argument("--layer", default="M8")
command.set_defaults(run=high_wire)
args = parser.parse_args()
args.run(args)
