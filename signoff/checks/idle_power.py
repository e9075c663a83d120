#!/usr/bin/env python3
# Idle standard-cell power against the workload's

import argparse
import sys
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


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of an idle run against the workload's.")
    flat_session.add_design_arguments(parser)
    parser.add_argument("--workload", required=True, help="activity dump of the workload run")
    parser.add_argument("--idle", required=True, help="activity dump of the idle run")
    parser.add_argument("--scope", default="activity_harness/bench/dut", help="the design's scope in the dumps")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share in percent")
    parser.add_argument("--annotated", type=float, default=95.0, help="least share of pins with activity from the dumps")
    args = parser.parse_args()

    # Report power for both runs in one session
    try:
        for path in (args.workload, args.idle):
            if not Path(path).is_file():
                raise ValueError(f"{path} does not exist")
        preamble = flat_session.settings(args, args.corner, args.mode)
        activities = flat_session.tcl_list(["workload", args.workload, "idle", args.idle])
        lines = flat_session.run(args.work, f"power_{args.corner}", preamble, "idle_power.tcl",
                                 extra=f"set activities {activities}\nset scope {args.scope}")
    except (ValueError, RuntimeError) as error:
        print(f"power: {error}")
        print("FAIL idle power: the power analysis did not run")
        return 1
    for line in lines:
        if line.startswith("flat:") or line.startswith("power:"):
            print(line)

    # Take the macros out
    runs = read_runs(lines)
    figures = {}
    for label in ("workload", "idle"):
        run = runs.get(label, {})
        missing = [key for key in ("vcd", "unannotated", "Macro", "Pad", "Total") if key not in run]
        if missing:
            print(f"FAIL idle power: the {label} report lacks {', '.join(missing)}")
            return 1
        annotated = 100.0 * run["vcd"] / max(1, run["vcd"] + run["unannotated"])
        cells = run["Total"] - run["Macro"] - run["Pad"]
        figures[label] = cells
        print(f"power: {label:8s} standard cells {1e3 * cells:8.3f} mW, macros {1e3 * run['Macro']:8.3f} mW, "
              f"{annotated:.1f} % of pins annotated")
        if annotated < args.annotated:
            print(f"FAIL idle power: only {annotated:.1f} % of the pins have activity from the {label} dump")
            return 1
    if figures["workload"] <= 0:
        print("FAIL idle power: the workload draws no standard-cell power")
        return 1

    # Judge the idle share
    share = 100.0 * figures["idle"] / figures["workload"]
    print(f"FIGURE idle_power_mw {1e3 * figures['idle']:.3f}")
    print(f"FIGURE workload_power_mw {1e3 * figures['workload']:.3f}")
    print(f"FIGURE idle_power_pct {share:.1f}")
    if share > args.limit:
        print(f"FAIL idle power: idle draws {share:.1f} % of the workload's standard-cell power, above {args.limit:g} %")
        return 1
    print(f"PASS idle power: idle draws {share:.1f} % of the workload's standard-cell power")
    return 0


if __name__ == "__main__":
    sys.exit(main())
