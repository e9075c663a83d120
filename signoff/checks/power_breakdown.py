#!/usr/bin/env python3
# Idle and full-load power by hierarchy and by class
#
# Runs one timer session a corner on the flat design with the two activity
# dumps, writes the power of every instance, and sums it by unit (each spine
# unit, a bank's gated and always-on parts, the top's clock tree) and by
# class (register dynamic power, clock buffers and gates, logic, leakage by
# threshold flavour). It is a report for choosing power levers, not a check.

import argparse
import re
import sys
import time
from collections import defaultdict, deque
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flat_session

REGISTER = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_PINS = {"CLK", "clk", "wclk", "rclk"}
# Output pins of the kit's cells; every other pin is an input
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rdata_out", "rdata"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
# Instance lines of report_power -instances: four figures and a name
INSTANCE = re.compile(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S.*)$")


def plain(name):
    return name.replace("\\", "").strip()


def read_module(path, module):
    """Instances of one module: name -> (cell, {pin: [nets]}), and its port names."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        raise ValueError(f"{path} has no module {module}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    header, _, body = body.partition(";")
    ports = set()
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            for word in re.split(r"[\s,]+", statement.split(None, 1)[1]):
                if word and not word.startswith("["):
                    ports.add(plain(word))
            continue
        if keyword in ("wire", "assign"):
            if keyword == "assign":
                raise ValueError(f"{path}: assign statements are not read: {statement[:80]}")
            continue
        match = STATEMENT.match(statement)
        if not match:
            raise ValueError(f"{path}: unread statement: {statement[:80]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, nets in PIN.findall(pins):
            nets = nets.strip()
            if nets.startswith("{"):
                connections[pin] = [plain(net) for net in nets[1:-1].split(",") if net.strip()]
            elif nets:
                connections[pin] = [plain(nets)]
        instances[plain(name)] = (cell, connections)
    if not instances:
        raise ValueError(f"{path}: module {module} has no instances")
    return instances, ports


def is_output(cell, pin, blocks):
    if cell in blocks:
        return pin in blocks[cell]["outputs"]
    if cell.startswith("fakeregfile"):
        return pin.startswith("rd")
    return pin in OUTPUTS


def classify(instances, clock_ports, blocks, unit_of_register, root_gates=()):
    """Class and unit of each instance of one module.

    Returns name -> (class, unit). Clock cells are found by walking from the
    clock ports through buffers, inverters and gates; each takes the unit of
    its leaves. Registers take the unit of their name or, in a bank, the part
    that their clock comes through. Other cells take the unit of the nearest
    register that they feed."""
    loads = defaultdict(list)
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, nets in connections.items():
            for net in nets:
                if is_output(cell, pin, blocks):
                    drivers[net] = name
                else:
                    loads[net].append((name, pin))

    # Walk the clock network
    parent = {}
    part = {}
    frontier = deque((net, None, "always") for net in clock_ports)
    seen = set()
    clock_cells = set()
    leaves = defaultdict(set)
    while frontier:
        net, above, region = frontier.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell, connections = instances[name]
            if BUFFER.match(cell) and pin == "A":
                clock_cells.add(name)
                parent[name] = above
                part[name] = region
                for out in connections.get("Y", []):
                    frontier.append((out, name, region))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                clock_cells.add(name)
                parent[name] = above
                part[name] = region
                below = "gated" if name in root_gates else region
                for out in connections.get("GCLK", []):
                    frontier.append((out, name, below))
            elif pin in CLOCK_PINS or cell in blocks:
                parent[name] = above
                part[name] = region

    # Units of registers and macros, then of the clock cells above them
    unit = {}
    for name, (cell, _) in instances.items():
        if name in clock_cells:
            continue
        if REGISTER.match(cell) or cell.startswith("fakeregfile") or cell in blocks:
            unit[name] = unit_of_register(name, part.get(name, "always"), cell)
    for name, owner in unit.items():
        step = parent.get(name)
        while step is not None:
            leaves[step].add(owner)
            step = parent.get(step)
    for name in clock_cells:
        owners = leaves.get(name, set())
        unit[name] = next(iter(owners)) if len(owners) == 1 else unit_of_register(name, part[name], "tree", owners)

    # Other cells: the unit of the nearest register or macro that they feed
    queue = deque()
    for name, owner in unit.items():
        if name in clock_cells:
            continue
        cell, connections = instances[name]
        for pin, nets in connections.items():
            if not is_output(cell, pin, blocks):
                for net in nets:
                    queue.append((net, owner))
    while queue:
        net, owner = queue.popleft()
        source = drivers.get(net)
        if source is None or source in unit:
            continue
        unit[source] = owner
        cell, connections = instances[source]
        for pin, nets in connections.items():
            if not is_output(cell, pin, blocks):
                for each in nets:
                    queue.append((each, owner))
    classes = {}
    for name, (cell, _) in instances.items():
        if cell in blocks:
            kind = "block"
        elif cell.startswith("fakeregfile"):
            kind = "macro"
        elif name in clock_cells:
            kind = "clock"
        elif REGISTER.match(cell):
            kind = "register"
        else:
            kind = "logic"
        classes[name] = (kind, unit.get(name, "unassigned"), cell)
    return classes


def top_unit(name, region, cell, owners=None):
    if cell == "tree":
        if any(owner.startswith("bank") for owner in owners):
            return "top clock tree ahead of the bank gates"
        return "top clock tree, shared by spine units"
    if cell == "vsc_bank":
        return "bank"
    head = name.split(".", 1)[0] if "." in name else name
    return head if head.startswith("u_") else "top, other registers"


def bank_unit(name, region, cell, owners=None):
    return "bank gated part" if region == "gated" else "bank always-on part"


def read_instances(path):
    figures = {}
    for line in Path(path).read_text(errors="replace").splitlines():
        match = INSTANCE.match(line)
        if match:
            try:
                values = [float(value) for value in match.groups()[:4]]
            except ValueError:
                continue
            figures[plain(match.group(5))] = values
    if not figures:
        raise ValueError(f"{path} holds no instance figures")
    return figures


def corner_session(args, corner):
    start = time.time()
    preamble = flat_session.settings(args, corner, args.mode)
    activities = flat_session.tcl_list(["workload", args.workload, "idle", args.idle])
    work = Path(args.work).resolve()
    lines = flat_session.run(args.work, f"breakdown_{corner}", preamble, "power_breakdown.tcl",
                             extra=f"set activities {activities}\nset scope {args.scope}\nset work {{{work}}}")
    print(f"power: {corner} session finished ({time.time() - start:.0f} s)", flush=True)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Idle and full-load power by hierarchy and class.")
    flat_session.add_design_arguments(parser)
    parser.add_argument("--workload", required=True)
    parser.add_argument("--idle", required=True)
    parser.add_argument("--scope", default="activity_harness/bench/dut")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--reuse", action="store_true", help="read the instance files of an earlier run")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    corners = [corner for corner in args.corners.split(",") if corner]

    blocks_paths = flat_session.pairs(args.block, "--block")
    if len(blocks_paths) != 1 or blocks_paths[0][0] != "vsc_bank":
        raise SystemExit("power: give the bank's netlist as --block vsc_bank=NETLIST")
    bank_instances, bank_ports = read_module(blocks_paths[0][1], "vsc_bank")
    bank_text = Path(blocks_paths[0][1]).read_text()
    outputs = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)", bank_text, re.M))
    blocks = {"vsc_bank": {"outputs": outputs}}
    top_instances, _ = read_module(args.netlist, args.top)
    root = {name for name in bank_instances if name.startswith("u_root_gate")}
    if len(root) != 1:
        raise SystemExit(f"power: the bank netlist has {len(root)} root gates, not one")
    bank_classes = classify(bank_instances, ["clk"], {}, bank_unit, root_gates=root)
    top_classes = classify(top_instances, ["clk", "hclk"], blocks, top_unit)
    banks = sorted(name for name, (kind, _, _) in top_classes.items() if kind == "block")
    print(f"power: {len(top_instances)} top instances, {len(banks)} banks of {len(bank_instances)}", flush=True)

    classes = {}
    for name, (kind, unit, cell) in top_classes.items():
        if unit == "bank":
            unit = "top clock tree ahead of the bank gates" if kind == "clock" else "top logic into the banks"
        if kind != "block":
            classes[name] = (kind, unit, cell)
    for bank in banks:
        for name, entry in bank_classes.items():
            classes[f"{bank}/{name}"] = entry

    if not args.reuse:
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            sessions = {corner: pool.submit(corner_session, args, corner) for corner in corners}
        for corner in corners:
            for line in sessions[corner].result():
                if line.startswith("power:") or line.startswith("flat:"):
                    print(f"{line} [{corner}]")

    report = []
    rows_order = None
    for corner in corners:
        for label in ("idle", "workload"):
            figures = read_instances(Path(args.work) / f"instances_{corner}_{label}.txt")
            missing = [name for name in classes if name not in figures]
            if missing:
                raise SystemExit(f"power: {len(missing)} instances have no figure at {corner} {label}, "
                                 f"such as {missing[:3]}")
            table = defaultdict(lambda: defaultdict(float))
            counts = defaultdict(lambda: defaultdict(int))
            clocked = defaultdict(int)
            for name, (kind, unit, cell) in classes.items():
                internal, switching, leakage, total = figures[name]
                row = unit if not unit.startswith("bank ") else unit
                if kind == "macro":
                    table[row]["macro"] += total
                    continue
                dynamic = internal + switching
                table[row][{"register": "reg", "clock": "clock", "logic": "logic"}[kind]] += dynamic
                flavour = FLAVOUR.search(cell)
                table[row]["leak_" + (flavour.group(1) if flavour else "?")] += leakage
                table[row]["cells"] += 0
                counts[row][kind] += 1
                if flavour:
                    counts[row][f"{kind}_{flavour.group(1)}"] += 1
                if kind == "register" and internal > 1e-8:
                    clocked[row] += 1
            rows = sorted(table, key=lambda row: (row.startswith("bank"), row.startswith("top clock"), row))
            columns = ["reg", "clock", "logic", "leak_R", "leak_L", "leak_SL"]
            report.append(f"== {corner} {label}: standard-cell power in uW by unit and class "
                          f"(bank rows sum the {len(banks)} banks)")
            report.append(f"{'unit':42s} {'regs':>6s} {'clocked':>7s} " +
                          " ".join(f"{column:>9s}" for column in columns) + f" {'total':>9s}")
            sums = defaultdict(float)
            for row in rows:
                values = [1e6 * table[row][column] for column in columns]
                for column, value in zip(columns, values):
                    sums[column] += value
                report.append(f"{row:42s} {counts[row]['register']:6d} {clocked[row]:7d} " +
                              " ".join(f"{value:9.1f}" for value in values) + f" {sum(values):9.1f}")
            report.append(f"{'all standard cells':42s} {sum(counts[r]['register'] for r in rows):6d} "
                          f"{sum(clocked.values()):7d} " + " ".join(f"{sums[c]:9.1f}" for c in columns) +
                          f" {sum(sums.values()):9.1f}")
            report.append(f"{'macros':42s} {1e6 * sum(table[r]['macro'] for r in rows):9.1f}")
            report.append("")
        # Flavour mix, once for each corner is the same; print it with the first
        if corner == corners[0]:
            report.append("== flavour mix: cells by class and threshold flavour (bank rows sum the banks)")
            report.append(f"{'unit':42s} " + " ".join(f"{k + '_' + f:>12s}" for k in ('register', 'clock', 'logic')
                                                     for f in ('R', 'L', 'SL')))
            for row in rows:
                report.append(f"{row:42s} " + " ".join(f"{counts[row][k + '_' + f]:12d}"
                                                      for k in ('register', 'clock', 'logic') for f in ('R', 'L', 'SL')))
            report.append("")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    print(f"power: breakdown in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
