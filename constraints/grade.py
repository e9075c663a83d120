#!/usr/bin/env python3
"""Long-life grade for the ASAP7 slow corner."""

import argparse
import gzip
import os
import re
import sys
from concurrent.futures import ProcessPoolExecutor

GRADE = 1.04
SUFFIX = "_graded"
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
SRAM = "fakeregfile_64x64.lib"

DELAY_GROUP = re.compile(r"^\s*(cell_rise|cell_fall)\s*\(")
LIBRARY = re.compile(r"^(\s*library\s*\(\s*)([A-Za-z0-9_]+)(\s*\).*)$", re.S)
QUOTED = re.compile(r'"([^"]*)"')
NUMBER = re.compile(r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")


def kit_folder():
    home = os.environ.get("FLOW_HOME")
    if not home:
        sys.exit("grade: FLOW_HOME is not set")
    return os.path.join(home, "platforms", "asap7", "lib", "NLDM")


def slow_views(kit):
    names = []
    for name in sorted(os.listdir(kit)):
        family = name.split("_")[1] if name.startswith("asap7sc7p5t_") else ""
        if family in FAMILIES and any(f"_{flavour}_SS_nldm_" in name for flavour in FLAVOURS):
            names.append(name)
    names.append(SRAM)
    return names


def open_text(path, mode="rt", packed=None):
    if path.endswith(".gz") if packed is None else packed:
        return gzip.open(path, mode, encoding="ascii", compresslevel=6)
    return open(path, mode, encoding="ascii")


def delay_lines(handle):
    """Yield (line, is_delay_value) for every line of a Liberty file."""
    depth = 0
    in_group = False
    in_values = False
    for line in handle:
        if not in_group and DELAY_GROUP.match(line):
            in_group = True
            depth = 0
        if in_group:
            if not in_values and re.search(r"\bvalues\s*\(", line):
                in_values = True
            yield line, in_values
            if in_values and ")" in QUOTED.sub("", line.split("values", 1)[-1]):
                in_values = False
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                in_group = False
        else:
            yield line, False


def scale_line(line, factor):
    def scale_numbers(match):
        text = NUMBER.sub(lambda number: f"{float(number.group(0)) * factor:.6g}", match.group(1))
        return f'"{text}"'
    return QUOTED.sub(scale_numbers, line)


def grade_file(task):
    source, target = task
    scaled = 0
    with open_text(source) as reader, open_text(target + ".part", "wt", target.endswith(".gz")) as writer:
        for line, is_delay in delay_lines(reader):
            library = LIBRARY.match(line)
            if library:
                line = f"{library.group(1)}{library.group(2)}{SUFFIX}{library.group(3)}"
            elif is_delay and '"' in line:
                line = scale_line(line, GRADE)
                scaled += 1
            writer.write(line)
    os.replace(target + ".part", target)
    return os.path.basename(target), scaled


def check_file(task):
    kit_path, graded_path = task
    name = os.path.basename(graded_path)
    faults = []
    values = 0
    ratios = []
    if not os.path.exists(graded_path):
        return name, 0, None, [f"{name}: missing"]
    with open_text(kit_path) as kit, open_text(graded_path) as graded:
        pairs = zip(delay_lines(kit), delay_lines(graded))
        for number, ((kit_line, is_delay), (graded_line, _)) in enumerate(pairs, 1):
            library = LIBRARY.match(kit_line)
            if library:
                expected = f"{library.group(1)}{library.group(2)}{SUFFIX}{library.group(3)}"
                if graded_line != expected:
                    faults.append(f"{name}:{number}: library is not named {library.group(2)}{SUFFIX}")
                continue
            if not (is_delay and '"' in kit_line):
                if graded_line != kit_line:
                    faults.append(f"{name}:{number}: differs from the kit outside the delay tables")
                continue
            kit_numbers = [float(x) for x in NUMBER.findall(" ".join(QUOTED.findall(kit_line)))]
            graded_numbers = [float(x) for x in NUMBER.findall(" ".join(QUOTED.findall(graded_line)))]
            if len(kit_numbers) != len(graded_numbers):
                faults.append(f"{name}:{number}: delay row has {len(graded_numbers)} values, kit {len(kit_numbers)}")
                continue
            row_faults = set()
            for kit_value, graded_value in zip(kit_numbers, graded_numbers):
                values += 1
                if kit_value == 0.0:
                    if graded_value != 0.0:
                        row_faults.add(f"{name}:{number}: zero delay became {graded_value}")
                    continue
                ratio = graded_value / kit_value
                ratios.append(ratio)
                if abs(ratio - GRADE) > 1e-5 * GRADE:
                    row_faults.add(f"{name}:{number}: delay ratio {ratio:.5f}, grade {GRADE}")
            faults.extend(sorted(row_faults))
            if len(faults) > 20:
                break
        if next(kit, None) is not None or next(graded, None) is not None:
            faults.append(f"{name}: line count differs from the kit")
    if values == 0:
        faults.append(f"{name}: no delay table found")
    span = (min(ratios), max(ratios)) if ratios else None
    return name, values, span, faults


def write(args):
    os.makedirs(args.folder, exist_ok=True)
    names = slow_views(args.kit)
    print(f"grade: {len(names)} slow views from {args.kit}, cell delays x{GRADE}", flush=True)
    tasks = [(os.path.join(args.kit, name), os.path.join(args.folder, name)) for name in names]
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, scaled in pool.map(grade_file, tasks):
            print(f"grade: wrote {name} ({scaled} delay rows)", flush=True)
    return 0


def check(args):
    names = slow_views(args.kit)
    print(f"grade: checking {args.folder} against {args.kit}", flush=True)
    tasks = [(os.path.join(args.kit, name), os.path.join(args.folder, name)) for name in names]
    failed = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, values, span, faults in pool.map(check_file, tasks):
            if faults:
                failed += 1
                print(f"FAIL {name}: {len(faults)} faults", flush=True)
                for fault in faults[:5]:
                    print(f"     {fault}")
            else:
                print(f"ok   {name}: {values} delays, ratio {span[0]:.5f} to {span[1]:.5f}", flush=True)
    print(f"grade: {len(names) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Write or check the graded SS Liberty views.")
    parser.add_argument("folder", help="folder of the graded views")
    parser.add_argument("--check", action="store_true", help="check the folder instead of writing it")
    parser.add_argument("--kit", default=None, help="the kit's NLDM folder")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.kit = args.kit or kit_folder()
    if not os.path.isdir(args.kit):
        sys.exit(f"grade: no kit folder {args.kit}")
    return check(args) if args.check else write(args)


if __name__ == "__main__":
    sys.exit(main())
