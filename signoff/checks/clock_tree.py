#!/usr/bin/env python3
# Clock skew and insertion delay across the hierarchy

import argparse
import sys

import flat_session


def main():
    parser = argparse.ArgumentParser(description="Skew and insertion delay from the top clock pin to every register, flat.")
    flat_session.add_design_arguments(parser)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--skew-limit", type=float, default=100.0, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=595.0, help="ps")
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    # Time the flat design
    try:
        preamble = flat_session.settings(args, args.corner, args.mode)
        lines = flat_session.run(args.work, f"clock_{args.mode}_{args.corner}", preamble, "clock_tree.tcl",
                                 extra=f"set clock_name {args.clock}")
    except (ValueError, RuntimeError) as error:
        print(f"clock: {error}")
        print("FAIL clock tree: the timer could not measure the tree")
        return 1

    # Collect the arrivals
    arrivals = []
    unclocked = []
    macros = 0
    for line in lines:
        words = line.split()
        if line.startswith("flat:") or (line.startswith("clock: ") and words[1] not in ("arrival", "macro", "unclocked")):
            print(line)
        if line.startswith("clock: arrival"):
            try:
                arrivals.append((float(words[3]), float(words[4]), words[2]))
            except ValueError:
                unclocked.append(words[2])
        elif line.startswith("clock: unclocked"):
            unclocked.append(words[2])
        elif line.startswith("clock: macro"):
            macros += 1
    if unclocked:
        print(f"clock: {len(unclocked)} registers get no {args.clock} arrival, such as {', '.join(unclocked[:5])}")
        print("FAIL clock tree: registers are unclocked")
        return 1
    if not arrivals:
        print(f"FAIL clock tree: no register of {args.clock} was found")
        return 1

    # Judge insertion and skew
    # Both use the latest (derated) arrival of the rising edge at each
    # register, so the skew is the spread of those arrivals.
    arrivals.sort()
    insertion = arrivals[-1][0]
    skew = arrivals[-1][0] - arrivals[0][0]
    early_spread = max(early for _, early, _ in arrivals) - min(early for _, early, _ in arrivals)
    print(f"clock: {macros} clock pins of macros and gates left out")
    print("clock: latest registers")
    for late, early, pin in reversed(arrivals[-args.worst:]):
        print(f"clock:   {late:8.1f} ps  {pin}")
    print("clock: earliest registers")
    for late, early, pin in arrivals[:args.worst]:
        print(f"clock:   {late:8.1f} ps  {pin}")
    print(f"clock: early arrivals spread over {early_spread:.1f} ps")
    print(f"FIGURE clock_insertion_ps {insertion:.1f}")
    print(f"FIGURE clock_skew_ps {skew:.1f}")
    failed = []
    if insertion > args.insertion_limit:
        failed.append(f"insertion {insertion:.1f} ps above {args.insertion_limit:g} ps")
    if skew > args.skew_limit:
        failed.append(f"skew {skew:.1f} ps above {args.skew_limit:g} ps")
    if failed:
        print("FAIL clock tree: " + ", ".join(failed))
        return 1
    print(f"PASS clock tree: insertion {insertion:.1f} ps, skew {skew:.1f} ps over {len(arrivals)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
