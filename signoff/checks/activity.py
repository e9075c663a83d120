#!/usr/bin/env python3
# Switching activity of a bench run on the netlists

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

from netlist import read_netlist

VAR = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(\s+\[[^\]]*\])?\s+\$end")


def pin_bits(pin, bits):
    """Names of a pin's bits, most significant first, for a bus taken as [width-1:0]."""
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{len(bits) - 1 - position}]" for position in range(len(bits))]


def alias_pins(vcd, modules, top, prefix):
    """Give every cell pin the code of its net, since the timer reads activity by pin name."""
    aliased = missing = 0
    stack = []
    codes = {}
    output = vcd.with_name(vcd.name + ".part")
    with open(vcd, "rb") as source, open(output, "wb") as target:
        for raw in source:
            line = raw.decode(errors="replace").strip()
            words = line.split()
            if words[:2] == ["$scope", "module"]:
                stack.append(words[2])
                codes.setdefault(".".join(stack), {})
            elif words[:1] == ["$upscope"]:
                path = ".".join(stack)
                module = None
                if path == prefix:
                    module = modules[top]
                elif path.startswith(prefix + ".") and len(stack) == prefix.count(".") + 2:
                    copy = stack[-1]
                    masters = {name: master for master, name, _ in modules[top].instances}
                    module = modules.get(masters.get(copy))
                if module is not None:
                    net_codes = {module.find(name): code for name, code in codes[path].items()}
                    for master, name, pins in module.instances:
                        if master in modules:
                            continue
                        lines = []
                        for pin, bits in pins.items():
                            for pin_name, bit in zip(pin_bits(pin, bits), bits):
                                code = net_codes.get(module.find(bit))
                                if code is None:
                                    missing += 0 if bit.startswith("1'b") else 1
                                    continue
                                lines.append(f"$var wire 1 {code} {pin_name} $end\n")
                                aliased += 1
                        if lines:
                            target.write(f"$scope module {name} $end\n{''.join(lines)}$upscope $end\n".encode())
                stack.pop()
            elif words[:1] == ["$var"]:
                found = VAR.match(line)
                if found and found.group(1) == "1" and not found.group(4):
                    codes[".".join(stack)][found.group(3).lstrip("\\")] = found.group(2)
            target.write(raw)
            if words[:1] == ["$enddefinitions"]:
                shutil.copyfileobj(source, target, 1 << 24)
                break
    output.replace(vcd)
    return aliased, missing


def main():
    parser = argparse.ArgumentParser(description="Run a bench on the netlists and dump the activity of every net.")
    parser.add_argument("vcd", type=Path, help="activity file to write")
    parser.add_argument("--bench", required=True, help="bench top, with its design under test named dut")
    parser.add_argument("--bench-file", action="append", default=[], help="bench sources beyond the design's own")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro (repeatable)")
    parser.add_argument("--design", default="designs/vsc_top.json", help="design description that lists the bench")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--from-ns", type=float, default=0.0, help="start of the dump")
    parser.add_argument("--to-ns", type=float, help="end of the run; default: the bench's own end")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg of the run, such as +test=workload")
    args = parser.parse_args()
    work = args.vcd.parent
    work.mkdir(parents=True, exist_ok=True)

    # Find the copies of each block
    top_text = Path(args.netlist).read_text(errors="replace") if Path(args.netlist).is_file() else None
    if top_text is None:
        print(f"activity: {args.netlist} does not exist")
        return 1
    blocks = [entry.split("=", 1) for entry in args.block]
    copies = []
    for module, netlist in blocks:
        if not Path(netlist).is_file():
            print(f"activity: {netlist} does not exist")
            return 1
        copies += re.findall(rf"^\s*{re.escape(module)}\s+\\?(\S+)\s*\(", top_text, flags=re.M)
    print(f"activity: {len(copies)} block copies: {' '.join(copies)}")

    # Dump each netlist's own nets
    # One level of each flat netlist holds all its nets; going deeper would
    # add the cell models' inner wires, which no power analysis reads.
    scopes = ["bench.dut"] + [f"bench.dut.{copy}" for copy in copies]
    harness = work / f"{args.vcd.stem}_harness.sv"
    harness.write_text("\n".join([
        "// Activity dump around a bench",
        "",
        "module activity_harness;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  {args.bench} bench ();",
        "",
        "  // Dump from the start of the window",
        "  initial begin",
        f"    #{args.from_ns};",
        f"    $dumpfile(\"{args.vcd.resolve()}\");",
        *[f"    $dumpvars(1, {scope});" for scope in scopes],
        "  end",
        *(["", "  // End at the close of the window", "  initial begin", f"    #{args.to_ns};", "    $finish;", "  end"]
          if args.to_ns else []),
        "",
        "endmodule",
        "",
    ]))

    # List the sources
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    cells = Path("build/checks/cells/asap7_cells.v")
    if not cells.is_file():
        if subprocess.run([sys.executable, "signoff/checks/cell_models.py", str(cells)]).returncode:
            return 1
    package = [path for path in design["files"] if path.endswith("_pkg.sv")]
    sources = [cells] + [Path(path) for path in args.model + package + bench["files"] + args.bench_file]
    sources += [Path(netlist) for _, netlist in blocks] + [Path(args.netlist), harness]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print(f"activity: missing {', '.join(missing)}")
        return 1
    file_list = work / f"{args.vcd.stem}_files.f"
    lines = []
    for folder in bench.get("inc", []):
        lines += [f"+incdir+{Path(folder).resolve()}", f"-y {Path(folder).resolve()}"]
    lines += ["+libext+.sv+.v"]
    lines += [str(path.resolve()) for path in sources]
    file_list.write_text("\n".join(lines) + "\n")

    # Run the bench
    log = work / f"{args.vcd.stem}.log"
    print(f"activity: {args.bench} {' '.join(args.plusarg)} into {args.vcd}", flush=True)
    top = re.search(r"^\s*module\s+\\?(\w+)", top_text, flags=re.M).group(1)
    status = subprocess.run([args.simulator, "--log", str(log), "--random-start", top, "activity_harness", str(file_list)]
                            + args.plusarg).returncode
    output = log.read_text(errors="replace") if log.is_file() else ""
    for line in output.splitlines():
        if line.startswith("FIGURE") or "BENCH" in line or line.startswith("reset x:"):
            print(f"activity: {line}")
    if status or not args.vcd.is_file() or "FAIL" in output:
        print(f"activity: the run failed, see {log}")
        return 1

    # Name the cell pins in the dump
    modules = {}
    for _, netlist in blocks:
        read_netlist(netlist, modules)
    read_netlist(args.netlist, modules)
    aliased, missing = alias_pins(args.vcd, modules, top, "activity_harness.bench.dut")
    print(f"activity: {aliased} cell pins named after their nets, {missing} pins on nets without a dump")
    if aliased == 0:
        print("activity: no cell pin could be named")
        return 1
    print(f"activity: wrote {args.vcd} ({args.vcd.stat().st_size // 1000000} MB)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
