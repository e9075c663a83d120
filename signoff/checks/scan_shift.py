#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

from netlist import bits_of, read_netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
WINDOW = 128


class Tracer:
    """Follows a chain from an input port bit to an output port bit, through blocks."""

    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.pins = {}

    def index(self, module):
        if module.name not in self.loads:
            loads = defaultdict(list)
            for master, name, pins in module.instances:
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        loads[module.find(bit)].append((master, name, pin, position, len(bits)))
            ports = {}
            for port in module.ports:
                if module.direction.get(port) == "output":
                    for bit in bits_of(module, port):
                        ports.setdefault(module.find(bit), []).append(bit)
            self.loads[module.name] = (loads, ports)
        return self.loads[module.name]

    def next_stops(self, module, net):
        """Scan inputs of flops and blocks, and scan outputs, reached from a net through buffers and inverters."""
        loads, ports = self.index(module)
        stops = []
        queue = deque([(module.find(net), 0)])
        seen = set()
        while queue:
            net, inversions = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            for bit in ports.get(net, []):
                if bit.startswith("scan_out"):
                    stops.append(("port", bit, inversions))
            for master, name, pin, position, width in loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif master in self.modules and pin == "scan_in":
                    port_bits = bits_of(self.modules[master], pin)
                    stops.append(("block", (master, name, port_bits[position]), inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.instance_pin(module, name, "Y")
                    if output is not None:
                        queue.append((module.find(output), inversions + (1 if INVERTER.match(master) else 0)))
        return stops

    def instance_pin(self, module, instance, pin, position=0):
        if module.name not in self.pins:
            self.pins[module.name] = {name: pins for _, name, pins in module.instances}
        bits = self.pins[module.name].get(instance, {}).get(pin)
        return bits[position] if bits else None

    def block_output(self, module, instance, master, port_bit):
        block = self.modules[master]
        port = port_bit.split("[")[0]
        position = bits_of(block, port).index(port_bit)
        return self.instance_pin(module, instance, port, position)

    def trace(self, module, start_bit, path=""):
        """Flops of the chain in order (with their path) and the number of inversions, up to an output port."""
        flops = []
        inversions = 0
        net = start_bit
        visited = set()
        while True:
            stops = self.next_stops(module, net)
            if len(stops) != 1:
                where = flops[-1] if flops else f"{path}{start_bit}"
                if not stops:
                    raise ValueError(f"the chain breaks after {where}: no scan input or port follows")
                raise ValueError(f"the chain forks after {where}: " + ", ".join(str(stop[1]) for stop in stops[:4]))
            kind, what, steps = stops[0]
            inversions += steps
            if kind == "port":
                return flops, inversions, what
            if kind == "flop":
                if what in visited:
                    raise ValueError(f"the chain loops at {path}{what}")
                visited.add(what)
                flops.append(f"{path}{what}")
                inversions += 1
                net = self.instance_pin(module, what, "QN")
                if net is None:
                    raise ValueError(f"{path}{what} has no QN connection")
                continue
            master, instance, port_bit = what
            inner, inner_inversions, end_bit = self.trace(self.modules[master], port_bit, f"{path}{instance}/")
            flops += inner
            inversions += inner_inversions
            net = self.block_output(module, instance, master, end_bit)
            if net is None:
                raise ValueError(f"{path}{instance} leaves {end_bit} unconnected")


def read_chain_list(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2 or not words[0].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        chains[int(words[0])].append(words[1].replace("\\", ""))
    return chains


def write_harness(path, top, chains, clocks, seed):
    """A bench that shifts random bits through every chain and compares what leaves."""
    lines = ["// Scan shift harness", "", "module scan_shift_harness;", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    for port in top.ports:
        span = top.width.get(port)
        declared = f"[{span[0]}:{span[1]}] " if span else ""
        lines.append(f"  logic {declared}{port};")
    lines.append("")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(f"    .{port}({port})" for port in top.ports))
    lines.append("  );")
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + WINDOW
    lines += [
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int WINDOW = {WINDOW};",
        f"  int length [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
        f"  bit invert [CHAINS] = '{{{', '.join(str(chain['inversions'] % 2) for chain in chains)}}};",
        "  bit history [CHAINS][CYCLES];",
        "  int mismatches [CHAINS];",
        "  int compared [CHAINS];",
        "",
        "  // Hold every other input still",
        "  initial begin",
    ]
    for port in top.ports:
        if top.direction.get(port) != "input" or port in clocks or port.startswith("scan_in"):
            continue
        value = "'1" if port in ("test_mode", "scan_en", "rst_n", "hresetn") else "'0"
        lines.append(f"    {port} = {value};")
    lines += ["    scan_in = '0;"]
    lines += [f"    {clock} = 1'b0;" for clock in clocks]
    lines += ["  end", ""]
    lines += ["  // Shift clocks", "  always begin", "    #5;"]
    lines += [f"    {clock} = ~{clock};" for clock in clocks]
    lines += ["  end", ""]
    lines += ["  // Drive, shift and compare", "  initial begin", f"    void'($urandom({seed}));", "    #2;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin"]
    for k, chain in enumerate(chains):
        lines.append(f"      history[{k}][cycle] = 1'($urandom);")
        lines.append(f"      {chain['in']} = history[{k}][cycle];")
    lines += [f"      @(posedge {clocks[0]});", f"      @(negedge {clocks[0]});"]
    for k, chain in enumerate(chains):
        lines += [
            f"      if (cycle >= length[{k}] - 1 && cycle < length[{k}] - 1 + WINDOW) begin",
            f"        compared[{k}]++;",
            f"        if ({chain['out']} !== (history[{k}][cycle - length[{k}] + 1] ^ invert[{k}])) mismatches[{k}]++;",
            "      end",
        ]
    lines += ["      if (cycle % 500 == 0) $display(\"scan: cycle %0d of %0d\", cycle, CYCLES);", "    end"]
    for k, chain in enumerate(chains):
        lines.append(f"    $display(\"scan: chain {chain['name']} %0d of %0d bits wrong\", mismatches[{k}], compared[{k}]);")
    lines += ["    $display(\"scan: done\");", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist and shift a pattern through it.")
    parser.add_argument("netlists", nargs="+", help="the level's netlist and those of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", help="chain list written by the flow (CHAIN FLOP per line, in order)")
    parser.add_argument("--clock", action="append", help="clock ports shifted together (default: clk and hclk if present)")
    parser.add_argument("--models", action="append", default=[], help="more simulation models (macros)")
    parser.add_argument("--work", default="build/checks/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="tools/simulate.sh",
                        help="four-state simulator script: --log FILE TOP FILE_LIST")
    parser.add_argument("--trace-only", action="store_true", help="trace and compare with the chain list, without simulating")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlists
    modules = {}
    for path in args.netlists:
        print(f"scan: reading {path}", flush=True)
        if not Path(path).is_file():
            print(f"FAIL scan shift: {path} does not exist")
            return 1
        read_netlist(path, modules)
    if args.top not in modules:
        print(f"FAIL scan shift: no module {args.top} in the netlists")
        return 1
    top = modules[args.top]
    clocks = args.clock or [port for port in ("clk", "hclk") if port in top.direction]
    if not clocks or "scan_in" not in top.direction or "scan_out" not in top.direction:
        print("FAIL scan shift: the top has no clock, scan_in or scan_out port")
        return 1

    # Trace each chain from its scan input
    tracer = Tracer(modules)
    chains = []
    failed = []
    for start in sorted(bits_of(top, "scan_in"), key=lambda bit: int(re.sub(r"\D", "", bit) or 0)):
        name = start[start.index("[") + 1:-1] if "[" in start else "0"
        expected_end = start.replace("scan_in", "scan_out")
        try:
            flops, inversions, end = tracer.trace(top, start)
        except ValueError as error:
            failed.append(f"chain {name}: {error}")
            continue
        print(f"scan: chain {name}: {len(flops)} flops, {inversions} inversions, ends at {end}", flush=True)
        if end != expected_end:
            failed.append(f"chain {name} ends at {end}, not {expected_end}")
        elif not flops:
            failed.append(f"chain {name} holds no flop")
        else:
            chains.append({"name": name, "in": start, "out": end, "length": len(flops),
                           "inversions": inversions, "flops": flops})
    for chain in chains:
        print(f"FIGURE scan_chain_{chain['name']}_flops {chain['length']}")

    # Compare with the flow's chain list
    if args.chains:
        try:
            listed = read_chain_list(args.chains)
        except (OSError, ValueError) as error:
            print(f"FAIL scan shift: {error}")
            return 1
        traced = {int(chain["name"]): [flop for flop in chain["flops"] if "/" not in flop] for chain in chains}
        for number in sorted(set(listed) | set(traced)):
            own, written = traced.get(number), listed.get(number, [])
            if own is None:
                failed.append(f"chain {number} of the list was not traced")
                continue
            if own == written:
                print(f"scan: chain {number} matches the list, {len(written)} flops of this level")
                continue
            place = next((k for k, (a, b) in enumerate(zip(own, written)) if a != b), min(len(own), len(written)))
            after = written[place - 1] if place else f"scan_in[{number}]"
            failed.append(f"chain {number} leaves the list after {after}: "
                          f"the netlist has {own[place] if place < len(own) else 'the end'}, "
                          f"the list {written[place] if place < len(written) else 'the end'}")
    if failed:
        print("FAIL scan shift: " + "; ".join(failed))
        return 1
    if args.trace_only:
        print(f"PASS scan shift: {len(chains)} chains traced (no simulation asked for)")
        return 0

    # Write the shift harness beside the kit's cells
    cells = Path("build/checks/cells/asap7_cells.v")
    if not cells.is_file():
        if subprocess.run([sys.executable, "signoff/checks/cell_models.py", str(cells)]).returncode:
            print("FAIL scan shift: no cell models")
            return 1
    harness = work / "scan_shift_harness.sv"
    write_harness(harness, top, chains, clocks, args.seed)
    sources = [cells] + [Path(path) for path in args.models + args.netlists] + [harness]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path.resolve()}\n" for path in sources))

    # Shift and judge
    # The simulator runs from unknown state, so a chain whose flops never
    # see the clock leaves X at its output and fails the comparison.
    print("scan: shifting with test_mode and scan_en high", flush=True)
    log = work / "run.log"
    try:
        status = subprocess.run([args.simulator, "--log", str(log), "scan_shift_harness", str(file_list)],
                                timeout=7200).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL scan shift: the simulator did not run: {error}")
        return 1
    output = log.read_text(errors="replace") if log.is_file() else ""
    results = {}
    for line in output.splitlines():
        if line.startswith("scan: cycle"):
            print(line)
        found = re.match(r"scan: chain (\S+) (\d+) of (\d+) bits wrong", line)
        if found:
            results[found.group(1)] = (int(found.group(2)), int(found.group(3)))
    if status or "scan: done" not in output:
        print(f"FAIL scan shift: the simulation did not finish, see {log}")
        return 1
    wrong = 0
    for chain in chains:
        mismatches, compared = results.get(chain["name"], (None, 0))
        print(f"scan: chain {chain['name']}: {chain['length']} flops, {compared} bits compared, {mismatches} wrong")
        if mismatches is None or mismatches or compared != WINDOW:
            wrong += 1
    if wrong:
        print(f"FAIL scan shift: {wrong} of {len(chains)} chains did not shift the pattern")
        return 1
    print(f"PASS scan shift: {len(chains)} chains shift {WINDOW} bits each after their length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
