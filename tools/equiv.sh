#!/usr/bin/env bash
# Equivalence of a layout netlist to the RTL
#
# Usage: tools/equiv.sh LEVEL NETLIST
# eqcheck refuses paths through a link and inputs in its working folder, so
# the job runs in the real build folder with its inputs one folder below.
set -euo pipefail

level=$1
netlist=$2
root=$(pwd)
work=$(realpath -m build)/equiv/$level
rm -rf "$work"
mkdir -p "$work/in"

# list the RTL and the libraries
echo "equiv: $level against $netlist"
mapfile -t sources < <(python3 -c "
import glob, json, sys
design = json.load(open('designs/$level.json'))
for pattern in design['files']:
    for path in sorted(glob.glob(pattern)):
        print(path)
")
libraries=(build/grade/asap7sc7p5t_*_RVT_SS_nldm_*.lib* build/grade/asap7sc7p5t_*_LVT_SS_nldm_*.lib* build/grade/fakeregfile_64x64.lib)
library_flags=()
for library in "${libraries[@]}"; do
    library_flags+=(--lib "$library")
done
boxes=(--blackbox fakeregfile_64x64)
if [ "$level" = vsc_top ]; then
    boxes+=(--blackbox vsc_bank)
fi

# write the reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$level" "${library_flags[@]}" "${boxes[@]}" --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# take the scan outputs off a copy of the netlist
python3 - "$netlist" "$work/in/net.v" "$level" <<'PYTHON'
import re
import sys
source, target, level = sys.argv[1:]
text = open(source).read()
header = re.search(rf"module {level}\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out"]
text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
text, count = re.subn(r"\boutput(\s*\[[^\]]*\]\s*scan_out\s*;)", r"wire\1", text, count=1)
if count != 1:
    sys.exit("equiv: no scan_out output in the netlist")
open(target, "w").write(text)
PYTHON

# copy the synthesis hints
cp -r "build/synth/$level/stages" "$work/in/stages"

# write the job
cd "$work"
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    printf "liberty_files: ["
    separator=""
    for library in "${libraries[@]}"; do
        printf "%s'%s'" "$separator" "$root/$library"
        separator=", "
    done
    echo "]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    if [ "$level" = vsc_top ]; then
        echo "clock: ['clk', 'hclk']"
        echo "control_rule: off"
    else
        echo "clock: ['clk']"
    fi
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 1200"
    echo "threads: ${THREADS:-4}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > job.yaml

# prove; only exit 0 passes
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: FAIL ($level, eqcheck exit $status)"
    exit 1
fi
echo "equiv: PASS ($level)"
