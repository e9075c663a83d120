# Timer sessions on the flat design

import glob
import os
import subprocess
from pathlib import Path

CHECKS = Path(__file__).resolve().parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"


def add_design_arguments(parser):
    parser.add_argument("--top", default="vsc_top")
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a hardened block (repeatable)")
    parser.add_argument("--spef", help="the top's parasitics; {corner} stands for the corner's name")
    parser.add_argument("--block-spef", action="append", default=[], metavar="MODULE=SPEF",
                        help="parasitics of a block, read for every copy; {corner} as above")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="time with wires left out, for trials on netlists that have no parasitics yet")
    parser.add_argument("--sdc", default="constraints/vsc_top.sdc",
                        help="constraints; {mode} and {corner} stand for the session's")
    parser.add_argument("--work", required=True, help="folder for the session scripts and logs")


def pairs(entries, what):
    found = []
    for entry in entries:
        if "=" not in entry:
            raise ValueError(f"{what} '{entry}' is not MODULE=PATH")
        found.append(tuple(entry.split("=", 1)))
    return found


def libraries(corner):
    """Kit cells of all three flavours at one corner, and the SRAM's only view."""
    found = []
    for flavour in ("RVT", "LVT", "SLVT"):
        found += sorted(glob.glob(str(KIT / f"asap7sc7p5t_*_{flavour}_{corner}_nldm_2*.lib*")))
    found.append(str(KIT / "fakeregfile_64x64.lib"))
    if len(found) < 16 or not all(Path(path).is_file() for path in found):
        raise ValueError(f"the kit's {corner} libraries are incomplete")
    return found


def tcl_list(words):
    return "{" + " ".join("{" + str(word) + "}" for word in words) + "}"


def settings(args, corner, mode):
    """Tcl lines that name the design for flat_read.tcl, after checking that every file is there."""
    blocks = pairs(args.block, "--block")
    block_spefs = [(module, path.replace("{corner}", corner)) for module, path in pairs(args.block_spef, "--block-spef")]
    top_spef = args.spef.replace("{corner}", corner) if args.spef else ""
    sdc = args.sdc.replace("{mode}", mode).replace("{corner}", corner)
    if not args.no_parasitics and (not top_spef or len(block_spefs) != len(blocks)):
        raise ValueError("parasitics are missing for the top or a block; give --spef and --block-spef, "
                         "or --no-parasitics for a trial")
    if args.no_parasitics and (top_spef or block_spefs):
        raise ValueError("--no-parasitics goes with no --spef or --block-spef")
    netlists = [path for _, path in blocks] + [args.netlist]
    for path in netlists + [top_spef] + [path for _, path in block_spefs] + [sdc]:
        if path and not Path(path).is_file():
            raise ValueError(f"{path} does not exist")
    return "\n".join([
        f"set corner {corner}",
        f"set mode {mode}",
        f"set top {args.top}",
        f"set libraries {tcl_list(libraries(corner))}",
        f"set netlists {tcl_list(netlists)}",
        f"set top_spef {{{top_spef}}}",
        f"set block_spefs {tcl_list(word for pair in block_spefs for word in pair)}",
        f"set sdc {{{sdc}}}",
        f"source {CHECKS / 'flat_read.tcl'}",
    ])


def run(work, name, preamble, script, extra="", timeout=7200):
    """Run one timer session and return its printed lines; raise if it did not finish."""
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    session = work / f"{name}.tcl"
    session.write_text(f"{preamble}\n{extra}\nsource {CHECKS / script}\nputs \"flat: done\"\n")
    log = work / f"{name}.log"
    # Print the line in one write, since sessions can start side by side
    print(f"flat: running {session}, log in {log}\n", end="", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(["sta", "-no_init", "-exit", str(session)], stdout=stream,
                                stderr=subprocess.STDOUT, timeout=timeout).returncode
    lines = log.read_text(errors="replace").splitlines()
    if status or "flat: done" not in lines:
        tail = [line for line in lines if not line.startswith("Warning")][-5:]
        raise RuntimeError(f"the session {name} stopped (exit {status}): " + " | ".join(tail))
    return lines
