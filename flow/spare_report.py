#!/usr/bin/env python3
"""Spare-cell report of the routed levels."""

import argparse
import glob
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan


def kit_lefs():
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_*.lef"))) + [os.path.join(kit, "fakeregfile_64x64.lef")]


def cell_rows(design, macros, names):
    rows = []
    for name in names:
        component = design["components"][name]
        x, y = floorplan.centre_of(component, macros)
        chain = design["chain_of"].get(name)
        position = design.get("chain_position", {}).get(name)
        clock = chain[1] if chain else ""
        where = f"{chain[0]} at {position}" if chain else ""
        rows.append((name, component["master"], f"{x:.2f}", f"{y:.2f}", component["status"], clock, where))
    return rows


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def report_level(level, def_file, lefs):
    profile = floorplan.BANK if level == "vsc_bank" else floorplan.TOP
    macros = floorplan.read_lef_files(lefs)
    design = floorplan.read_def(def_file)
    print(f"spare report: tracing the chains of {def_file}", flush=True)
    floorplan.check_chains(design, macros, profile)
    floorplan.check_spares(design, macros, profile)

    lines = [level, "=" * len(level), "", f"From ``{def_file}``. Places are cell centres in um.", ""]
    header = ("cell", "master", "x", "y", "placement", "clock", "chain at position")
    for cluster, (clock, includes, excludes) in profile["clusters"].items():
        names = sorted(name for name in design["components"]
                       if floorplan.re.fullmatch(rf"spare_{cluster}_[A-Z][A-Z0-9]*x\d+_\d+", name))
        registers = floorplan.control_registers(design, clock, includes, excludes)
        places = [floorplan.centre_of(design["components"][name], macros) for name in names]
        near = {}
        for register in registers:
            x, y = floorplan.centre_of(design["components"][register], macros)
            if any(math.hypot(x - px, y - py) <= floorplan.SPARE_REACH_UM for px, py in places):
                bus = floorplan.bus_of(register)
                near[bus] = near.get(bus, 0) + 1
        title = f"Cluster {cluster} ({clock})"
        lines += [title, "-" * len(title), ""]
        scope = ", ".join(includes) + (f" without {', '.join(excludes)}" if excludes else "")
        lines.append(f"Serves {scope}.")
        lines.append("")
        lines += table(cell_rows(design, macros, names), header)
        lines.append("")
        lines.append(f"Control registers within {floorplan.SPARE_REACH_UM:.0f} um of a cell: "
                     + ", ".join(f"{bus} ({count})" for bus, count in sorted(near.items())) + ".")
        lines.append("")
    if profile["buffer_row"]:
        row = profile["buffer_row"][0]
        names = sorted((name for name in design["components"] if name.startswith(f"spare_{row}_")),
                       key=lambda name: floorplan.centre_of(design["components"][name], macros))
        title = "Spine buffer row"
        lines += [title, "-" * len(title), ""] + table(cell_rows(design, macros, names), header) + [""]
    if profile["revision_ties"]:
        names = [f"u_ahb.u_revision{bit}.{side}" for bit in range(profile["revision_ties"]) for side in ("u_high", "u_low")]
        net_of = {}
        for net, members in design["nets"].items():
            for member in members:
                net_of[member] = net
        rows = []
        for name in names:
            component = design["components"][name]
            x, y = floorplan.centre_of(component, macros)
            pin = "H" if name.endswith("u_high") else "L"
            net = net_of.get((name, pin))
            drives = "the bit" if net and len(design["nets"][net]) > 1 else "nothing"
            rows.append((name, component["master"], f"{x:.2f}", f"{y:.2f}", component["status"], drives))
        title = "Revision ties"
        lines += [title, "-" * len(title), ""]
        lines += table(rows, ("cell", "master", "x", "y", "placement", "drives")) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of the routed levels.")
    parser.add_argument("--bank", required=True, help="the bank's routed DEF")
    parser.add_argument("--top", required=True, help="the top's routed DEF")
    parser.add_argument("--bank-lef", required=True, help="the bank's abstract, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        lines = ["Spare cells", "###########", ""]
        lines += report_level("vsc_bank", args.bank, kit_lefs())
        lines += report_level("vsc_top", args.top, kit_lefs() + [args.bank_lef])
    except (OSError, KeyError, ValueError, floorplan.Failed) as error:
        print(f"spare report: FAIL {error}")
        return 1
    with open(args.out, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"spare report: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
