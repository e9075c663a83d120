#!/usr/bin/env python3
# IR-drop split between the levels

import argparse
import json
import re
import sys
from pathlib import Path

DROP = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def rail_drops(path, level):
    """Drop in percent of the supply for each rail of one sign-off report."""
    print(f"ir: reading the {level} report {path}", flush=True)
    if not path.is_file():
        raise ValueError(f"{path} does not exist")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ValueError(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError(f"{path} holds no drop analysis")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        found = DROP.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise ValueError(f"{path}: no figure for rail {rail}: {item.get('text', '')}")
        drops[rail] = float(found.group(1))
    if not drops:
        raise ValueError(f"{path}: the drop analysis names no rail (status {check.get('status')})")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Judge each level's static IR drop and their sum on every rail.")
    parser.add_argument("bank", type=Path, help="sign-off report.json of the partition")
    parser.add_argument("top", type=Path, help="sign-off report.json of the top")
    parser.add_argument("--bank-limit", type=float, default=1.0)
    parser.add_argument("--top-limit", type=float, default=2.0)
    parser.add_argument("--total-limit", type=float, default=3.0)
    args = parser.parse_args()

    # Read both levels
    try:
        bank = rail_drops(args.bank, "partition")
        top = rail_drops(args.top, "top")
    except ValueError as error:
        print(f"ir: {error}")
        print("FAIL ir split: a figure is missing")
        return 1

    # Match the rails of both levels
    rails = sorted(set(bank) | set(top))
    missing = [f"{rail} at the {level}" for rail in rails for level, drops in (("partition", bank), ("top", top))
               if rail not in drops]
    if missing:
        print(f"ir: no figure for {', '.join(missing)}")
        print("FAIL ir split: a figure is missing")
        return 1

    # Judge each rail
    failed = []
    print(f"ir: {'rail':6s} {'bank %':>8s} {'top %':>8s} {'sum %':>8s}")
    for rail in rails:
        total = bank[rail] + top[rail]
        print(f"ir: {rail:6s} {bank[rail]:8.3f} {top[rail]:8.3f} {total:8.3f}")
        print(f"FIGURE ir_drop_{rail}_pct {total:.3f}")
        if bank[rail] > args.bank_limit:
            failed.append(f"{rail} partition {bank[rail]:.3f} % above {args.bank_limit:g} %")
        if top[rail] > args.top_limit:
            failed.append(f"{rail} top {top[rail]:.3f} % above {args.top_limit:g} %")
        if total > args.total_limit:
            failed.append(f"{rail} sum {total:.3f} % above {args.total_limit:g} %")
    if failed:
        print("FAIL ir split: " + "; ".join(failed))
        return 1
    print(f"PASS ir split: {len(rails)} rails within {args.bank_limit:g} %, {args.top_limit:g} % "
          f"and {args.total_limit:g} % together")
    return 0


if __name__ == "__main__":
    sys.exit(main())
