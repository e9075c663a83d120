#!/usr/bin/env python3
# Gating checks of the bench, on the design and on mutated RTL copies

import argparse
import glob
import json
import shutil
import subprocess
import sys
from pathlib import Path

MODELS = ["tb/fakeregfile_64x64.sv", "tb/ICGx2_ASAP7_75t_R.sv", "tb/TIEHIx1_ASAP7_75t_R.sv", "tb/TIELOx1_ASAP7_75t_R.sv"]


def read_cases(listing, design):
    cases = []
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 3)
        if len(fields) < 3 or fields[2] not in ("pass", "fail") or (fields[2] == "fail") != (len(fields) == 4):
            sys.exit(f"gating check: {listing}:{number}: expected MUTATION RUN pass, or MUTATION RUN fail MESSAGE")
        mutation, run, expect = fields[:3]
        message = fields[3].strip() if expect == "fail" else ""

        # Expand 'all' into every run of the design's bench
        runs = [entry.replace(" ", "") for entry in design["bench"]["plusargs"]] if run == "all" else [run]
        cases += [(mutation, entry.lstrip("+"), expect, message) for entry in runs]
    return cases


# Copy the RTL, apply one mutation and list the sources
def prepare(mutation, listing, design, bench_files, work, source_root):
    root = work / (Path(mutation).stem if mutation != "-" else "design")
    shutil.copytree(source_root / "rtl", root / "rtl")
    if mutation != "-":
        script = listing.parent / mutation
        if not script.is_file():
            return root, f"no mutation script {script}"
        changed = 0
        for source in sorted((root / "rtl").glob("*.sv")):
            before = source.read_text()
            result = subprocess.run(["sed", "-f", str(script), str(source)], capture_output=True, text=True)
            if result.returncode:
                return root, f"sed failed on {source.name}: {result.stderr.strip()}"
            if result.stdout != before:
                source.write_text(result.stdout)
                changed += 1
        if changed == 0:
            return root, f"{mutation} changes no RTL file"
    sources = []
    for pattern in design["files"]:
        # The design file names its RTL under the source root; take the copy
        relative = Path(pattern)
        if source_root != Path(".") and relative.is_relative_to(source_root):
            relative = relative.relative_to(source_root)
        found = sorted(glob.glob(str(root / relative)))
        if not found:
            return root, f"no file matches {pattern} in the copy"
        sources += [str(Path(path).resolve()) for path in found]
    sources += [str(Path(path).resolve()) for path in MODELS + design["bench"]["files"] + bench_files]
    (root / "files.f").write_text("\n".join(sources) + "\n")
    return root, None


def main():
    parser = argparse.ArgumentParser(description="Run the bench with its gating checks on the design and on mutated "
                                                 "RTL copies, and hold each run to its listed outcome.")
    parser.add_argument("listing", help="cases: mutation script or - for the design, run or all, pass or fail, message")
    parser.add_argument("--design", default="designs/vsc_top.json")
    parser.add_argument("--bench-file", action="append", default=[], help="bench sources beyond the design's own")
    parser.add_argument("--source-root", default=".",
                        help="folder whose rtl/ is copied, such as a patched copy of the sources")
    parser.add_argument("--simulator", default="tools/simulate.sh")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    listing = Path(args.listing)
    design = json.loads(Path(args.design).read_text())
    source_root = Path(args.source_root)
    missing = [path for path in args.bench_file if not Path(path).is_file()]
    if not (source_root / "rtl").is_dir():
        missing.append(str(source_root / "rtl"))
    if missing:
        print(f"FAIL gating check: missing {', '.join(missing)}")
        return 1
    work = Path(args.work)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    cases = read_cases(listing, design)
    if not cases:
        print(f"FAIL gating check: {listing} lists no case")
        return 1
    print(f"gating check: {len(cases)} runs from {listing} on {source_root / 'rtl'} ({args.design}), work in {work}",
          flush=True)

    good = 0
    copies = {}
    for index, (mutation, run, expect, message) in enumerate(cases, 1):
        name = "design" if mutation == "-" else Path(mutation).stem
        label = f"{name} +{run}"
        if mutation not in copies:
            copies[mutation] = prepare(mutation, listing, design, args.bench_file, work, source_root)
        root, problem = copies[mutation]
        if problem:
            print(f"gating check: {label}: {problem}", flush=True)
            continue

        # Run the bench as the sign-off command does, from a random start
        log = work / f"{index:02d}_{name}.log"
        plusargs = ["+" + part for part in run.split("+") if part] + ["+period_ns=1"]
        status = subprocess.run([args.simulator, "--random-start", design["top"], "--log", str(log), design["bench"]["top"],
                                 str(root / "files.f")] + plusargs, capture_output=True, text=True).returncode
        output = log.read_text(errors="replace") if log.is_file() else ""
        verdicts = [line for line in output.splitlines() if line.startswith("BENCH ")]
        errors = [line for line in output.splitlines() if " ERROR " in line]
        windows = sum("gating: STATUS shows the collector idle" in line for line in output.splitlines())
        passed = status == 0 and verdicts[-1:] == ["BENCH PASS"] and not errors

        # Judge against the claim
        if expect == "pass" and passed:
            good += 1
            print(f"gating check: {label}: passes, {windows} idle windows", flush=True)
        elif expect == "pass":
            first = errors[0].strip() if errors else f"last verdict {verdicts[-1:]}"
            print(f"gating check: {label}: expected to pass, exit {status}, {len(errors)} errors, {first}", flush=True)
        elif passed:
            print(f"gating check: {label}: the bench passes on this mutation", flush=True)
        elif not any(message in line for line in errors):
            print(f"gating check: {label}: fails, but without '{message}', see {log}", flush=True)
        else:
            good += 1
            first = next(line for line in errors if message in line)
            print(f"gating check: {label}: caught, {first.strip()}", flush=True)

    verdict = "PASS" if good == len(cases) else "FAIL"
    print(f"{verdict} gating check: {good} of {len(cases)} runs as listed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
