#!/usr/bin/env python3
# Threshold flavour share

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
CELL = re.compile(r"^(\w+?)_ASAP7_75t_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "logic"}
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)


class Unit:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.masters = Counter()


def read_verilog(path):
    text = path.read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    units = []
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, flags=re.S):
        unit = Unit(match.group(1), path)
        body = match.group(2)
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            found = VERILOG_INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                unit.masters[found.group(1)] += 1
        units.append(unit)
    if not units:
        raise ValueError(f"{path}: no module found")
    return units


def read_def(path):
    design = None
    unit = None
    inside = False
    with path.open(errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design = words[1]
                unit = Unit(design, path)
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                if unit is None or len(words) < 3:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                unit.masters[words[2]] += 1
    if unit is None:
        raise ValueError(f"{path}: no DESIGN line")
    if not unit.masters:
        raise ValueError(f"{path}: no COMPONENTS section or an empty one")
    return [unit]


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold flavour and judge the SLVT share.")
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v) or DEFs of the top and of each hardened block")
    parser.add_argument("--top", help="top unit; default: the one that no other unit instantiates")
    parser.add_argument("--macro", action="append", default=["fakeregfile_*"],
                        help="pattern of macros that are left out (repeatable)")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Read every design unit
    units = {}
    for path in args.files:
        print(f"slvt: reading {path}", flush=True)
        if not path.is_file():
            print(f"slvt: {path} does not exist")
            print("FAIL slvt share: an input is missing")
            return 1
        try:
            found = read_def(path) if path.suffix.lower() == ".def" else read_verilog(path)
        except ValueError as error:
            print(f"slvt: {error}")
            print("FAIL slvt share: an input could not be read")
            return 1
        for unit in found:
            units[unit.name] = unit

    # Find the top
    used = {master for unit in units.values() for master in unit.masters}
    tops = [name for name in units if name not in used]
    top = args.top or (tops[0] if len(tops) == 1 else None)
    if top not in units:
        print(f"slvt: cannot tell the top among {sorted(tops)}; give --top")
        print("FAIL slvt share: no top")
        return 1

    # Count leaf cells through the hierarchy
    counts = Counter()
    macros = Counter()
    problems = []

    def walk(name, times, path):
        for master, number in units[name].masters.items():
            total = number * times
            if master in units:
                if master in path:
                    problems.append(f"{master} instantiates itself")
                    continue
                walk(master, total, path + [master])
                continue
            cell = CELL.match(master)
            if cell:
                if PHYSICAL.match(master):
                    counts["physical"] += total
                elif cell.group(2) in FLAVOURS:
                    counts[cell.group(2)] += total
                else:
                    problems.append(f"{master}: unknown flavour {cell.group(2)}")
            elif any(Path(master).match(pattern) for pattern in args.macro):
                macros[master] += total
            else:
                problems.append(f"{master}: neither a kit cell, a listed macro nor a unit that was read")

    walk(top, 1, [top])
    for problem in sorted(set(problems)):
        print(f"slvt: {problem}")
    if problems:
        print("FAIL slvt share: the netlist holds cells that cannot be counted")
        return 1

    # Report the shares
    logic = sum(counts[flavour] for flavour in FLAVOURS)
    if logic == 0:
        print("FAIL slvt share: no standard cell was found")
        return 1
    for flavour, label in zip(FLAVOURS, ("RVT", "LVT", "SLVT")):
        print(f"slvt: {label:5s} {counts[flavour]:8d}  {100.0 * counts[flavour] / logic:6.2f} %")
    left_out = [f"{counts['physical']} tap, fill and decap cells"]
    left_out += [f"{number} {name}" for name, number in sorted(macros.items())]
    print(f"slvt: {logic} logic cells under {top}; left out {', '.join(left_out)}")
    share = 100.0 * counts["SL"] / logic
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > args.limit:
        print(f"FAIL slvt share: {share:.2f} % above {args.limit:g} %")
        return 1
    print(f"PASS slvt share: {share:.2f} % within {args.limit:g} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
