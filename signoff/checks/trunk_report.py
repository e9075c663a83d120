#!/usr/bin/env python3
# Trunk-layer report of both levels

import argparse
import subprocess
import sys
from pathlib import Path

from layouts import ReportFile, layout_line

CHECKS = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="Trunk-layer report of the bank and the top, headed by their layouts.")
    parser.add_argument("--bank", required=True, help="the bank's routed DEF")
    parser.add_argument("--bank-report", required=True, help="report.json of the bank's sign-off run")
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--top-report", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--out", required=True, help="report file")
    args = parser.parse_args()
    report = ReportFile(args.out)

    # Name the layouts
    report.line("Clock trunk wire on the trunk layers")
    try:
        for layout, run in ((args.bank, args.bank_report), (args.top, args.top_report)):
            report.line(layout_line(layout, run))
    except ValueError as error:
        report.line(f"layout: {error}")
        report.line("FAIL trunk report: an input is missing")
        return 1
    report.line("definition: nets from clk through buffers, inverters and clock gates that still reach a clock gate "
                "or a bank clock pin")
    report.line("limit: at least 95 % of each level's trunk wire on M5/M6 in the bank and on M6/M7 at the top")

    # Measure both levels
    levels = subprocess.Popen([str(CHECKS / "trunk_levels.sh"), args.bank, args.top], stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True)
    for line in levels.stdout:
        report.line(line.rstrip("\n"))
    status = levels.wait()
    report.close()
    return status


if __name__ == "__main__":
    sys.exit(main())
