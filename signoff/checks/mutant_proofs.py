#!/usr/bin/env python3
# Equivalence proofs of listed mutations

import argparse
import shutil
import subprocess
import sys
import time
from pathlib import Path

CLAIMS = {"equivalent": "proved", "different": "refuted", "caught": "caught"}
VERDICTS = {0: "proved", 1: "refuted"}
MODELS = ["tb/fakeregfile_64x64.sv", "tb/ICGx2_ASAP7_75t_R.sv", "tb/TIEHIx1_ASAP7_75t_R.sv", "tb/TIELOx1_ASAP7_75t_R.sv"]


def read_list(path):
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        if len(words) not in (4, 5) or words[3] not in CLAIMS or (len(words) == 5 and words[3] != "different"):
            sys.exit(f"FAIL {path}:{number}: expected 'MUTATION SCOPE_FILE SCOPE_TOP equivalent|different [TRACE_BENCH]'"
                     f" or 'MUTATION BENCH_FILE BENCH_TOP caught', got '{line}'")
        name = Path(words[0]).stem
        if any(Path(entry["mutation"]).stem == name for entry in entries):
            sys.exit(f"FAIL {path}:{number}: {name} is listed twice")
        entries.append({"mutation": words[0], "scope": words[1], "top": words[2], "claim": words[3],
                        "bench": words[4] if len(words) == 5 else None})
    if not entries:
        sys.exit(f"FAIL {path}: no mutations listed")
    return entries


# A file named with its folder is taken from the root, a bare name from the list's folder
def listed_file(listing, root, name):
    return root / name if "/" in name else listing.parent / name


# Run a bench on the RTL under a root and give its exit, its last verdict and its first error
def run_bench(simulator, side_root, root, bench, top, folder):
    folder.mkdir(parents=True, exist_ok=True)
    sources = [side_root / "rtl" / "vsc_pkg.sv"]
    sources += sorted(path for path in (side_root / "rtl").glob("*.sv") if path.name != "vsc_pkg.sv")
    sources += [root / model for model in MODELS] + [bench]
    (folder / "files.f").write_text("".join(f"{path}\n" for path in sources))
    log = folder / "bench.log"
    status = subprocess.run(simulator.split() + ["--log", str(log), top, str(folder / "files.f")],
                            stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    errors = [line.strip() for line in lines if " ERROR " in line or line.startswith("ERROR")]
    return status, verdicts[-1] if verdicts else None, errors[0] if errors else None


def copy_sources(root, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for folder in ("rtl", "designs", "tb"):
        shutil.copytree(root / folder, target / folder)


# Apply a sed script to every RTL file, or a patch to the copy
def mutate(mutation, target):
    before = {path: path.read_text() for path in (target / "rtl").glob("*.sv")}
    if mutation.suffix == ".sed":
        for path in before:
            subprocess.run(["sed", "-i", "-f", str(mutation), str(path)], check=True)
    elif mutation.suffix == ".patch":
        subprocess.run(["patch", "-s", "-p1", "-d", str(target), "-i", str(mutation)], check=True)
    else:
        raise ValueError(f"{mutation.name}: a mutation is a .sed or .patch file")
    changed = []
    for path, text in before.items():
        after = path.read_text()
        if after != text:
            old_lines = text.splitlines()
            new_lines = after.splitlines()
            if len(old_lines) != len(new_lines):
                changed.append((path.name, 0, "(lines added or removed)"))
                continue
            for index, (old, new) in enumerate(zip(old_lines, new_lines), 1):
                if old != new:
                    changed.append((path.name, index, new.strip()))
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", help="list of mutations")
    parser.add_argument("--prover", required=True, help="command given ROOT MUTATED_ROOT SCOPE_FILE SCOPE_TOP WORK")
    parser.add_argument("--tracer", help="command given ROOT MUTATED_ROOT SCOPE_FILE BENCH_FILE WORK")
    parser.add_argument("--simulator", help="command given --log LOG TOP FILE_LIST, for mutations claimed caught")
    parser.add_argument("--only", help="comma-separated mutations to run, by name without .sed; all by default")
    parser.add_argument("--work", required=True)
    parser.add_argument("--root", default=".")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    listing = Path(args.mutants).resolve()
    work = Path(args.work).resolve()
    entries = read_list(listing)
    listed = len(entries)
    if args.only:
        chosen = [name for name in args.only.split(",") if name]
        unknown = [name for name in chosen if all(Path(entry["mutation"]).stem != name for entry in entries)]
        if unknown or not chosen:
            sys.exit(f"FAIL mutant proofs: --only names {', '.join(unknown) or 'nothing'}, not listed in {args.mutants}")
        entries = [entry for entry in entries if Path(entry["mutation"]).stem in chosen]
        print(f"mutant proofs: {len(entries)} of {listed} mutations from {args.mutants}, chosen by --only")
    else:
        print(f"mutant proofs: {len(entries)} mutations from {args.mutants}")

    rows = []
    for entry in entries:
        name = Path(entry["mutation"]).stem
        mutation = listing.parent / entry["mutation"]
        scope = listed_file(listing, root, entry["scope"])
        folder = work / name
        started = time.monotonic()
        print(f"== {name} ({entry['top']}, claimed {entry['claim']})", flush=True)

        # build the mutated copy; a mutation that changes nothing is an error
        bench = listing.parent / entry["bench"] if entry["bench"] else None
        for path in (mutation, scope) + ((bench,) if bench else ()):
            if not path.is_file():
                rows.append((name, entry["claim"], "error", 0, f"missing {path.name}"))
                break
        else:
            copy_sources(root, folder / "root")
            try:
                changed = mutate(mutation, folder / "root")
            except (subprocess.CalledProcessError, ValueError) as error:
                changed = None
                rows.append((name, entry["claim"], "error", 0, f"mutation failed: {error}"))
            if changed is not None and not changed:
                rows.append((name, entry["claim"], "error", 0, "mutation matches no RTL line"))
            elif changed:
                for file_name, line, text in changed:
                    print(f"{name}: rtl/{file_name}:{line}: {text}")

            # run the bench on the design, which must pass, then on the mutated copy, which must fail
            if changed and entry["claim"] == "caught":
                if not args.simulator:
                    sys.exit(f"FAIL {name}: a mutation is claimed caught but no --simulator is given")
                print(f"{name}: bench {entry['top']} on the design RTL", flush=True)
                status, verdict, error = run_bench(args.simulator, root, root, scope, entry["top"], folder / "design")
                print(f"{name}: design: exit {status}, {verdict or 'no verdict'}", flush=True)
                if status != 0 or verdict != "BENCH PASS":
                    rows.append((name, entry["claim"], "error", time.monotonic() - started,
                                 f"bench fails on the design: {error or verdict or f'exit {status}'}"))
                else:
                    print(f"{name}: bench {entry['top']} on the mutated RTL", flush=True)
                    status, verdict, error = run_bench(args.simulator, folder / "root", root, scope, entry["top"],
                                                       folder / "mutated")
                    print(f"{name}: mutated: exit {status}, {verdict or 'no verdict'}", flush=True)
                    if verdict == "BENCH FAIL":
                        result, note = "caught", f"bench, {error}"
                    elif verdict == "BENCH PASS" and status == 0:
                        result, note = "missed", "bench passes on the mutated copy"
                    else:
                        result, note = "undecided", f"bench, exit {status}, {verdict or 'no verdict'}"
                    print(f"{name}: {result}: {note}", flush=True)
                    rows.append((name, entry["claim"], result, time.monotonic() - started, note))

            # prove, or show a difference in lockstep traces; only exit 0 and 1 are answers
            elif changed:
                if bench:
                    if not args.tracer:
                        sys.exit(f"FAIL {name}: a trace bench is listed but no --tracer is given")
                    command = args.tracer.split() + [str(root), str(folder / "root"), str(scope), str(bench),
                                                      str(folder / "trace")]
                else:
                    command = args.prover.split() + [str(root), str(folder / "root"), str(scope), entry["top"],
                                                      str(folder / "proof")]
                with open(folder / "proof.log", "w") as log:
                    process = subprocess.Popen(command, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                               text=True)
                    for line in process.stdout:
                        print(f"{name}: {line.rstrip()}", flush=True)
                        log.write(line)
                    status = process.wait()
                verdict = VERDICTS.get(status, "undecided")
                if bench and verdict == "proved":
                    verdict = "alike"
                method = "traces" if bench else "proof"
                rows.append((name, entry["claim"], verdict, time.monotonic() - started, f"{method}, exit {status}"))

    # report each mutation against its claim
    failures = 0
    print()
    print(f"{'mutation':40} {'claim':11} {'result':10} {'seconds':>8}  note")
    for name, claim, verdict, seconds, note in rows:
        ok = verdict == CLAIMS[claim]
        failures += not ok
        print(f"{name:40} {claim:11} {verdict:10} {seconds:8.0f}  {note}{'' if ok else '  <- FAIL'}")
    if failures:
        print(f"FAIL mutant proofs: {failures} of {len(rows)} mutations not shown as claimed")
        return 1
    unrun = f", {listed - len(rows)} listed ones not run" if len(rows) < listed else ""
    print(f"PASS mutant proofs: {len(rows)} mutations shown as claimed{unrun}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
