#!/usr/bin/env python3
# Idle standard-cell power against the workload's

import argparse
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flat_session


def read_runs(lines):
    """Standard-cell power and annotated share of each run, from the session's report."""
    runs = {}
    label = None
    for line in lines:
        words = line.split()
        if line.startswith("power: run ") and len(words) == 3:
            label = words[2]
            runs[label] = {}
        elif label and len(words) == 2 and words[0] in ("vcd", "unannotated") and words[1].isdigit():
            runs[label][words[0]] = int(words[1])
        elif label and len(words) >= 5 and words[0] in ("Macro", "Pad", "Total"):
            try:
                runs[label][words[0]] = float(words[4])
            except ValueError:
                pass
    return runs


def read_pending(path):
    """Keys of the pending list; a list that does not exist holds no rows."""
    if not path or not Path(path).is_file():
        return set()
    keys = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            keys.add(words[0])
    return keys


def corner_session(args, corner):
    """Run the power session of one corner and return its printed lines."""
    start = time.time()
    preamble = flat_session.settings(args, corner, args.mode)
    activities = flat_session.tcl_list(["workload", args.workload, "idle", args.idle])
    lines = flat_session.run(args.work, f"power_{corner}", preamble, "idle_power.tcl",
                             extra=f"set activities {activities}\nset scope {args.scope}")
    print(f"power: {corner} session finished ({time.time() - start:.0f} s)", flush=True)
    return lines


def standard_cells(corner, lines, least_annotated):
    """Standard-cell power of both runs in watts; raise if the report can't give it."""
    runs = read_runs(lines)
    figures = {}
    for label in ("workload", "idle"):
        run = runs.get(label, {})
        missing = [key for key in ("vcd", "unannotated", "Macro", "Pad", "Total") if key not in run]
        if missing:
            raise ValueError(f"the {label} report at {corner} lacks {', '.join(missing)}")
        annotated = 100.0 * run["vcd"] / max(1, run["vcd"] + run["unannotated"])
        cells = run["Total"] - run["Macro"] - run["Pad"]
        figures[label] = cells
        print(f"power: {corner} {label:8s} standard cells {1e3 * cells:8.3f} mW, "
              f"macros {1e3 * run['Macro']:8.3f} mW, {annotated:.1f} % of pins annotated")
        if annotated < least_annotated:
            raise ValueError(f"only {annotated:.1f} % of the pins have activity from the {label} dump at {corner}")
    if figures["workload"] <= 0:
        raise ValueError(f"the workload draws no standard-cell power at {corner}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of an idle run against the workload's.")
    flat_session.add_design_arguments(parser)
    parser.add_argument("--workload", required=True, help="activity dump of the workload run")
    parser.add_argument("--idle", required=True, help="activity dump of the idle run")
    parser.add_argument("--scope", default="activity_harness/bench/dut", help="the design's scope in the dumps")
    parser.add_argument("--corners", default="TT", help="corners to analyse, comma separated (SS,TT,FF)")
    parser.add_argument("--judged", default="TT",
                        help="corners whose share is held to the limit, comma separated; the first gives the "
                             "figures without a corner suffix")
    parser.add_argument("--pending", help="pending list, where a reported corner above the limit must stand")
    parser.add_argument("--jobs", type=int, default=1, help="corner sessions run side by side")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--annotated", type=float, default=95.0, help="least share of pins with activity from the dumps")
    args = parser.parse_args()
    corners = [corner for corner in args.corners.split(",") if corner]
    judged = [corner for corner in args.judged.split(",") if corner]
    if not judged or any(corner not in corners for corner in judged):
        print(f"power: the judged corners {args.judged} are not all among {', '.join(corners)}")
        print("FAIL idle power: no corner to judge")
        return 1

    # Check the inputs of every corner before the long sessions start
    try:
        for path in (args.workload, args.idle):
            if not Path(path).is_file():
                raise ValueError(f"{path} does not exist")
        for corner in corners:
            flat_session.settings(args, corner, args.mode)
    except ValueError as error:
        print(f"power: {error}")
        print("FAIL idle power: an input is missing")
        return 1

    # Report power for both runs at each corner, one session a corner
    print(f"power: {len(corners)} corner sessions, {max(1, args.jobs)} at a time", flush=True)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = {corner: pool.submit(corner_session, args, corner) for corner in corners}
    failed = []
    shares = {}
    for corner in corners:
        try:
            lines = sessions[corner].result()
        except Exception as error:
            print(f"power: {corner}: {error}")
            failed.append(f"the power analysis at {corner} did not run")
            continue
        for line in lines:
            if line.startswith("flat:") or line.startswith("power:"):
                print(f"{line} [{corner}]")

        # Take the macros out
        try:
            figures = standard_cells(corner, lines, args.annotated)
        except ValueError as error:
            failed.append(str(error))
            continue
        share = 100.0 * figures["idle"] / figures["workload"]
        shares[corner] = share
        suffix = "" if corner == judged[0] else f"_{corner.lower()}"
        print(f"FIGURE idle_power_mw{suffix} {1e3 * figures['idle']:.3f}")
        print(f"FIGURE workload_power_mw{suffix} {1e3 * figures['workload']:.3f}")
        print(f"FIGURE idle_power_pct{suffix} {share:.1f}")

    # Judge the idle share at each judged corner
    # A judged corner above the limit passes only while the pending list
    # holds its row, and a row whose corner is within the limit must go.
    pending = read_pending(args.pending)
    for corner, share in shares.items():
        key = f"idle_power_{corner.lower()}"
        above = share > args.limit
        where = "above" if above else "within"
        print(f"power: {corner} idle draws {share:.1f} % of the workload's standard-cell power, "
              f"{where} {args.limit:g} %{' (judged)' if corner in judged else ''}")
        if corner not in judged:
            continue
        if above and key in pending:
            print(f"OPEN idle power at {corner}: {share:.1f} %, listed as {key} in {args.pending}")
        elif above:
            failed.append(f"idle draws {share:.1f} % at {corner}, above {args.limit:g} % and not listed as {key}")
        elif key in pending:
            failed.append(f"idle draws {share:.1f} % at {corner}, within the limit, so the row {key} must go")
    if failed:
        print("FAIL idle power: " + "; ".join(failed))
        return 1
    figures = ", ".join(f"{shares[corner]:.1f} % at {corner}" for corner in judged)
    print(f"PASS idle power: idle draws {figures} of the workload's standard-cell power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
