#!/usr/bin/env bash
# Four-state reset check in Poppy

set -u -o pipefail

usage() {
  echo "usage: tools/xcheck.sh [--root DIR] [--work DIR] rtl"
  echo "       tools/xcheck.sh [--work DIR] netlist TOP_NETLIST BLOCK_NETLIST..."
  exit 2
}

root=.
work=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --root) root=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ $# -ge 1 ]] || usage
kind=$1
shift
[[ $kind == rtl || ( $kind == netlist && $# -ge 1 ) ]] || usage
work=${work:-build/checks/xreset/$kind}
mkdir -p "$work"

fail() {
  echo "reset x: $1"
  echo "FAIL reset x ($kind): $2"
  exit 1
}

# Build the kit cell models once
cells=build/checks/cells/asap7_cells.v
if [[ ! -s $cells ]]; then
  python3 signoff/checks/cell_models.py "$cells" || fail "no cell models" "the kit's cell models could not be read"
fi

# List the sources
list=$work/files.f
{
  realpath "$cells"
  realpath tb/fakeregfile_64x64.sv
  if [[ $kind == rtl ]]; then
    python3 - "$root" <<'EOF' || exit 1
import glob, json, os, sys
root = sys.argv[1]
design = json.load(open("designs/vsc_top.json"))
for pattern in design["files"]:
    found = sorted(glob.glob(os.path.join(root, pattern)))
    if not found:
        sys.exit(f"reset x: no file matches {pattern} under {root}")
    for path in found:
        print(os.path.realpath(path))
EOF
  else
    realpath rtl/vsc_pkg.sv
    for netlist in "$@"; do
      [[ -s $netlist ]] || { echo "reset x: $netlist does not exist" >&2; exit 1; }
      realpath "$netlist"
    done
  fi
  realpath tb/vsc_reset_x_tb.sv
} > "$list" || fail "the source list is incomplete" "an input is missing"
echo "reset x: $(wc -l < "$list") source files for the $kind run"

# Run the bench from unknown state
# Timing checks are left out, so that the cells' notifiers add no unknowns
# of their own; only the reset logic decides what the outputs are.
log=$work/sim.log
echo "reset x: simulating, log in $log"
timeout 1800 poppy sim -f "$list" --top vsc_reset_x_tb -nospecify --threads 2 > "$log" 2>&1
status=$?
grep "^reset x:" "$log"

# Judge the run
unknowns=$(grep -c "^reset x: .* is .* at .* ns" "$log")
echo "FIGURE reset_x_unknowns_$kind $unknowns"
if [[ $status -ne 0 ]] || ! grep -q "^reset x: PASS" "$log"; then
  tail -5 "$log" | grep -v "^reset x:"
  fail "exit status $status" "a control output is unknown after reset, or the run did not finish"
fi
echo "PASS reset x ($kind): no control output unknown after reset"
