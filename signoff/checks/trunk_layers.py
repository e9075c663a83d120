#!/usr/bin/env python3
# Clock trunk layers

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# A trunk net is a clock net from the clock port down through buffers,
# inverters and clock gates, from which the clock input of a clock gate or
# the clock pin of a hardened block can still be reached. Nets behind the
# last level of gates, which reach only registers and macros, are leaf nets.
GATE = re.compile(r"^ICG")
PASSING = {
    re.compile(r"^ICG"): ("CLK", "GCLK"),
    re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)"): ("A", "Y"),
}
ROUTING_STATEMENTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
DEFAULT_TECH_LEF = "platforms/asap7/lef/asap7_tech_1x_201209.lef"


def read_tech_lef(path):
    """Routing layers and the metals of each fixed via."""
    routing, vias = set(), {}
    layer = via = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1].rstrip(";") == "ROUTING":
                routing.add(layer)
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via and words[0] == "LAYER":
                vias[via].add(words[1].rstrip(";"))
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
    return routing, vias


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.masters = {}
        self.connections = defaultdict(list)
        self.net_of = {}
        self.wires = {}
        self.vias = {}


def parse_wiring(design, net, tokens, start, routing):
    """Add the wire length of one net's routing statements, by layer."""
    lengths = defaultdict(float)
    i = start
    layer = None
    previous = None
    virtual = False
    while i < len(tokens):
        token = tokens[i]
        if token in ("+", ";"):
            return lengths, i
        if token == "NEW":
            layer = tokens[i + 1]
            previous = None
            i += 2
            continue
        if layer is None:
            layer = token
            i += 1
            continue
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and not virtual:
                lengths[layer] += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            virtual = False
            i = close + 1
        elif token == "RECT":
            i = tokens.index(")", i) + 1
        elif token == "VIRTUAL":
            virtual = True
            i += 1
        elif token in ("MASK", "TAPERRULE", "STYLE"):
            i += 2
        elif token == "TAPER":
            i += 1
        else:
            metals = design.vias.get(token)
            if metals is None:
                raise ValueError(f"net {net}: unknown via or word '{token}' in its routing")
            others = [metal for metal in metals if metal in routing and metal != layer]
            if layer in metals and len(others) == 1:
                layer = others[0]
            i += 1
    return lengths, i


def read_def(path, routing, lef_vias):
    design = Design()
    design.vias.update({name: set(layers) for name, layers in lef_vias.items()})
    section = None
    statement = []
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design.name = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design.units = int(words[3])
                elif words[0] in ("VIAS", "COMPONENTS", "NETS"):
                    section = words[0]
                    statement = []
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            tokens, statement = statement, []
            if tokens[0] != "-":
                raise ValueError(f"unparsed {section} statement: {' '.join(tokens[:8])}")
            if section == "VIAS":
                layers = set(re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", " ".join(tokens))[0]) \
                    if "LAYERS" in tokens else {tokens[k + 1] for k, word in enumerate(tokens) if word == "RECT"}
                design.vias[tokens[1]] = layers
            elif section == "COMPONENTS":
                design.masters[tokens[1]] = tokens[2]
            else:
                read_net(design, tokens, routing)
    if design.units is None or not design.masters:
        raise ValueError("no UNITS or COMPONENTS section")
    if not design.connections:
        raise ValueError("no NETS section")
    return design


def read_net(design, tokens, routing):
    net = tokens[1]
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        close = tokens.index(")", i)
        instance, pin = tokens[i + 1], tokens[i + 2]
        design.connections[net].append((instance, pin))
        design.net_of[(instance, pin)] = net
        i = close + 1
    while i < len(tokens):
        if tokens[i] == "+" and i + 1 < len(tokens) and tokens[i + 1] in ROUTING_STATEMENTS:
            lengths, i = parse_wiring(design, net, tokens, i + 2, routing)
            wires = design.wires.setdefault(net, defaultdict(float))
            for layer, length in lengths.items():
                wires[layer] += length
        else:
            i += 1


def passing_pins(master):
    for pattern, pins in PASSING.items():
        if pattern.match(master):
            return pins
    return None


def trace_trunk(design, root, blocks, block_pin):
    """Nets of the tree below the root, and which of them are trunk nets."""
    root_net = design.net_of.get(("PIN", root))
    if root_net is None:
        raise ValueError(f"no net on the port {root}")
    children = {}
    ends = {}
    order = []
    stack = [root_net]
    seen = {root_net}
    while stack:
        net = stack.pop()
        order.append(net)
        children[net] = []
        ends[net] = 0
        for instance, pin in design.connections[net]:
            master = design.masters.get(instance, "")
            if instance != "PIN" and master in blocks and pin == block_pin:
                ends[net] += 1
            pins = passing_pins(master)
            if pins is None or pin != pins[0]:
                continue
            if GATE.match(master):
                ends[net] += 1
            output = design.net_of.get((instance, pins[1]))
            if output is not None and output not in seen:
                seen.add(output)
                children[net].append(output)
                stack.append(output)
    trunk = set()
    for net in reversed(order):
        if ends[net] or any(child in trunk for child in children[net]):
            trunk.add(net)
    return order, trunk


def main():
    parser = argparse.ArgumentParser(description="Share of clock trunk wire on the trunk layers of a routed DEF.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--root", default="clk", help="clock port")
    parser.add_argument("--layers", required=True, help="trunk layers, comma separated (M5,M6)")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block whose clock pin ends a trunk")
    parser.add_argument("--block-pin", default="clk")
    parser.add_argument("--limit", type=float, default=95.0, help="least share in percent")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), DEFAULT_TECH_LEF))
    parser.add_argument("--worst", type=int, default=10, help="nets listed with the most wire off the trunk layers")
    args = parser.parse_args()
    trunk_layers = args.layers.split(",")

    # Read the technology and the routed design
    for path in (args.tech_lef, args.def_file):
        if not Path(path).is_file():
            print(f"trunk: {path} does not exist")
            print("FAIL trunk layers: an input is missing")
            return 1
    routing, lef_vias = read_tech_lef(args.tech_lef)
    print(f"trunk: reading {args.def_file}", flush=True)
    try:
        design = read_def(args.def_file, routing, lef_vias)
        tree, trunk = trace_trunk(design, args.root, set(args.block), args.block_pin)
    except ValueError as error:
        print(f"trunk: {error}")
        print("FAIL trunk layers: the DEF could not be read")
        return 1
    print(f"trunk: {design.name}: {len(tree)} nets in the tree of {args.root}, {len(trunk)} of them trunk nets", flush=True)
    if not trunk:
        print("FAIL trunk layers: no trunk net found below the clock port")
        return 1

    # Sum the trunk wire by layer
    unrouted = sorted(net for net in trunk if sum(design.wires.get(net, {}).values()) == 0)
    if unrouted:
        print(f"trunk: {len(unrouted)} trunk nets carry no routed wire, such as {', '.join(unrouted[:5])}")
        print("FAIL trunk layers: the trunk is not routed")
        return 1
    by_layer = defaultdict(float)
    off_layer = []
    for net in trunk:
        wires = design.wires[net]
        for layer, length in wires.items():
            by_layer[layer] += length / design.units
        off = sum(length for layer, length in wires.items() if layer not in trunk_layers) / design.units
        off_layer.append((off, sum(wires.values()) / design.units, net))
    total = sum(by_layer.values())
    on = sum(by_layer[layer] for layer in trunk_layers)
    for layer in sorted(by_layer, key=lambda name: (len(name), name)):
        mark = "trunk layer" if layer in trunk_layers else ""
        print(f"trunk: {layer:4s} {by_layer[layer]:10.1f} um {100.0 * by_layer[layer] / total:6.2f} % {mark}")

    # List the nets with most wire elsewhere
    print(f"trunk: nets with the most wire off {'/'.join(trunk_layers)}")
    for off, length, net in sorted(off_layer, reverse=True)[:args.worst]:
        print(f"trunk:   {net}  {off:.1f} of {length:.1f} um")
    share = 100.0 * on / total
    print(f"FIGURE trunk_layer_pct {share:.2f}")
    print(f"FIGURE trunk_length_um {total:.1f}")
    if share < args.limit:
        print(f"FAIL trunk layers: {share:.2f} % of {total:.1f} um on {'/'.join(trunk_layers)}, below {args.limit:g} %")
        return 1
    print(f"PASS trunk layers: {share:.2f} % of {total:.1f} um on {'/'.join(trunk_layers)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
