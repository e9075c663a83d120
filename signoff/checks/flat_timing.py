#!/usr/bin/env python3
# Flat setup and hold across the hierarchy

import argparse
import re
import sys

import flat_session


def read_slack(lines, kind, side):
    """The number after 'worst slack max' and its kin, or None."""
    for line in lines:
        found = re.match(rf"^{kind} {side} (\S+)$", line.strip())
        if found:
            try:
                return float(found.group(1))
            except ValueError:
                return None
    return None


def main():
    parser = argparse.ArgumentParser(description="Setup and hold slack of the flat design in every mode and corner.")
    flat_session.add_design_arguments(parser)
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--endpoints", type=int, default=10, help="worst endpoints listed in each session's log")
    args = parser.parse_args()

    # Time each mode and corner in a session of its own
    results = []
    failed = []
    for mode in args.modes.split(","):
        for corner in args.corners.split(","):
            name = f"{mode}_{corner}"
            try:
                preamble = flat_session.settings(args, corner, mode)
                lines = flat_session.run(args.work, f"timing_{name}", preamble, "flat_timing.tcl",
                                         extra=f"set endpoints {args.endpoints}")
            except (ValueError, RuntimeError) as error:
                print(f"flat: {name}: {error}")
                failed.append(f"{name} did not run")
                continue
            setup = read_slack(lines, "worst slack", "max")
            hold = read_slack(lines, "worst slack", "min")
            setup_total = read_slack(lines, "tns", "max")
            hold_total = read_slack(lines, "tns", "min")
            results.append((name, setup, setup_total, hold, hold_total))
            print(f"flat: {name}: setup {setup} ps (total {setup_total}), hold {hold} ps (total {hold_total})", flush=True)
            for label, value in (("setup", setup), ("hold", hold)):
                if value is None or abs(value) == float("inf"):
                    failed.append(f"{label} {name} has no timed path")
                elif value < 0:
                    failed.append(f"{label} {name} {value:.1f} ps")
                if value is not None and abs(value) != float("inf"):
                    print(f"FIGURE flat_{label}_slack_{name}_ps {value:.1f}")

    # Judge every session
    print(f"flat: {'session':10s} {'setup ps':>10s} {'TNS':>10s} {'hold ps':>10s} {'TNS':>10s}")
    for name, setup, setup_total, hold, hold_total in results:
        print(f"flat: {name:10s} {setup!s:>10s} {setup_total!s:>10s} {hold!s:>10s} {hold_total!s:>10s}")
    if failed:
        print("FAIL flat timing: " + ", ".join(failed))
        return 1
    print(f"PASS flat timing: no negative slack in {len(results)} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
