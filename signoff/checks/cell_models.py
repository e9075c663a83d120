#!/usr/bin/env python3
# Kit cell models for every flavour

import argparse
import os
import re
import sys
from pathlib import Path

SOURCES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
           "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
           "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description="Write one model file with the kit's cells in all three flavours.")
    parser.add_argument("output", type=Path)
    parser.add_argument("--models", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell")
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for name in SOURCES:
        path = args.models / name
        if not path.is_file():
            print(f"cells: {path} does not exist")
            return 1
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, flags=re.S | re.M):
            modules.setdefault(match.group(1), match.group(0))
    print(f"cells: {len(modules)} cells and {len(primitives)} primitives from {args.models}")

    # Copy each cell once for each flavour
    # The kit ships models of the RVT cells only; the LVT and SLVT cells
    # behave the same and differ in name alone.
    args.output.parent.mkdir(parents=True, exist_ok=True)
    with args.output.open("w") as stream:
        stream.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            stream.write(body + "\n\n")
        for cell, body in sorted(modules.items()):
            for flavour in FLAVOURS:
                renamed = re.sub(rf"\b{cell}_ASAP7_75t_R\b", f"{cell}_ASAP7_75t_{flavour}", body)
                stream.write("`celldefine\n" + renamed + "\n`endcelldefine\n\n")
    print(f"cells: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
