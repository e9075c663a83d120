#!/usr/bin/env python3
# Idle-power report from the last idle check

import argparse
import gzip
import re
import sys
from pathlib import Path

import flat_session
from layouts import ReportFile, layout_line

KEPT = re.compile(r"^(power: [A-Z]{2} (workload|idle) |FIGURE |OPEN |PASS |FAIL )")


def conditions(corner):
    """Voltage and temperature of a corner, as its first kit library states them."""
    library = flat_session.libraries(corner)[0]
    opener = gzip.open if library.endswith(".gz") else open
    found = {}
    with opener(library, "rt") as stream:
        for line in stream:
            match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if len(found) == 2:
                return f"{corner} ({found['voltage']:.2f} V, {found['temperature']:g} C)"
    raise ValueError(f"{library} gives no nominal voltage or temperature")


def main():
    parser = argparse.ArgumentParser(description="Idle-power report, headed by the layouts and the conditions.")
    parser.add_argument("--bank", required=True, help="the bank's routed DEF")
    parser.add_argument("--bank-report", required=True, help="report.json of the bank's sign-off run")
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--bank-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="the top's parasitics; {corner} stands for the corner")
    parser.add_argument("--bank-spef", required=True, help="the bank's parasitics; {corner} as above")
    parser.add_argument("--corners", default="SS,TT,FF")
    parser.add_argument("--judged", default="TT")
    parser.add_argument("--idle-cycles", required=True, type=int, help="clk cycles after each reset of the idle run")
    parser.add_argument("--log", required=True, help="log of the idle check")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    corners = args.corners.split(",")
    report = ReportFile(args.out)

    # Name the layouts, the netlists and the parasitics
    report.line("Idle standard-cell power of vsc_top against full load")
    try:
        for layout, run in ((args.bank, args.bank_report), (args.top, args.top_report)):
            report.line(layout_line(layout, run))
        for path in (args.top_netlist, args.bank_netlist, args.log):
            if not Path(path).is_file():
                raise ValueError(f"{path} is missing")
        report.line(f"netlists: {args.top_netlist}, with {args.bank_netlist} in each of the eight banks")
        for corner in corners:
            spefs = [pattern.replace("{corner}", corner) for pattern in (args.top_spef, args.bank_spef)]
            for path in spefs:
                if not Path(path).is_file():
                    raise ValueError(f"{path} is missing")
            report.line(f"parasitics {corner}: {' '.join(spefs)}")
        named = [conditions(corner) for corner in corners]
    except ValueError as error:
        report.line(f"idle: {error}")
        report.line("FAIL idle report: an input is missing")
        return 1

    # State the conditions
    report.line(f"corners: {', '.join(named)}, mode func, the SRAM on its only (typical) view at each")
    report.line(f"judged: the limit is held at {args.judged.replace(',', ', ')}; a corner above it must stand in the pending list")
    report.line("idle: bench vsc_reset_x_tb, clk at 1 GHz and hclk at 250 MHz running throughout, no store and no AHB "
                "transfer,")
    report.line("      so every line buffer stays empty; both resets, then rst_n alone, then hresetn alone, each "
                "followed by")
    report.line(f"      {args.idle_cycles} clk cycles; the activity is averaged over the whole run")
    report.line("full load: bench vsc_tb +test=workload at a 1 ns clock period, averaged over the whole run")
    report.line("figure: standard cells only (total less macros and pads); limit: idle at most 15 % of full load")

    # Copy the figures and the verdict of the check
    lines = [line for line in Path(args.log).read_text(errors="replace").splitlines() if KEPT.match(line)]
    for line in lines:
        report.line(line)
    missing = []
    for corner in corners:
        suffix = "" if corner == args.judged.split(",")[0] else f"_{corner.lower()}"
        for needed in (f"power: {corner} workload ", f"power: {corner} idle ", f"FIGURE idle_power_pct{suffix} "):
            if not any(line.startswith(needed) for line in lines):
                missing.append(needed.strip())
    if missing:
        report.line(f"idle: {args.log} lacks {', '.join(missing)}; run make own-idle")
        report.line("FAIL idle report: the idle check did not report every corner")
        return 1
    if not lines or not lines[-1].startswith("PASS idle power"):
        report.line(f"FAIL idle report: the idle check in {args.log} did not pass")
        return 1
    report.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
