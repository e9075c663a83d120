#!/usr/bin/env bash
# Own checks on their bad inputs

set -u

usage() {
  echo "usage: signoff/checks/selftest.sh --work DIR --kit DIR --grade DIR --xcheck SCRIPT --prover SCRIPT --tracer SCRIPT"
  echo "         [--only CASE,CASE...]"
  exit 2
}

work="" kit="" grade="" xcheck="" prover="" tracer="" only=""
while [[ $# -gt 0 ]]; do
  case $1 in
    --work) work=${2:-} ;;
    --kit) kit=${2:-} ;;
    --grade) grade=${2:-} ;;
    --xcheck) xcheck=${2:-} ;;
    --prover) prover=${2:-} ;;
    --tracer) tracer=${2:-} ;;
    --only) only=${2:-} ;;
    *) usage ;;
  esac
  shift 2 || usage
done
[[ -n $work && -n $kit && -n $grade && -n $xcheck && -n $prover && -n $tracer ]] || usage

python=${PYTHON:-python3}
checks=signoff/checks
cases=tests/cases
mutants=$cases/mutants
passed=0
failed=0
skipped=0

# Tell whether a case is among those asked for
selected() {
  [[ -z $only || ",$only," == *",$1,"* ]]
}

# Run one case and compare its exit with the expected outcome
# A case whose own input is missing counts as failed before it runs, since
# a bad input that isn't there would also make its check fail.
expect() {
  local want=$1 name=$2
  shift 2
  if ! selected "$name"; then
    skipped=$((skipped + 1))
    return
  fi
  local word path
  for word in "$@"; do
    path=${word#*=}
    if [[ $path == "$cases"/* && ! -e $path ]]; then
      failed=$((failed + 1))
      echo "selftest $name: input $path is missing"
      return
    fi
  done
  echo "selftest $name: running, expected to $want"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^(PASS|FAIL) " "$work/$name.log" | tail -1)
  [[ -n $verdict ]] || verdict="(no verdict line) $(tail -1 "$work/$name.log")"
  if [[ ( $want == fail && $status -ne 0 ) || ( $want == pass && $status -eq 0 ) ]]; then
    passed=$((passed + 1))
    echo "selftest $name: $verdict"
  else
    failed=$((failed + 1))
    echo "selftest $name: expected to $want, got exit $status: $verdict"
  fi
}

mkdir -p "$work"
echo "selftest: logs in $work"

# Copy the RTL with the L2 valid register left out of reset
root=$work/root
if ! selected xreset_no_reset; then
  skipped=$((skipped + 1))
elif rm -rf "$root" && mkdir -p "$root" && cp -r rtl "$root"/ \
  && patch -s -p1 -d "$root" < $cases/xreset/l2_valid_no_reset.patch; then
  expect fail xreset_no_reset "$xcheck" --root "$root" --work "$work/xreset" rtl
else
  failed=$((failed + 1))
  echo "selftest xreset_no_reset: the patched RTL copy could not be made"
fi

# Threshold share, clock tree and flat timing
expect fail slvt_many "$python" $checks/slvt_share.py $cases/slvt/many_slvt.v
expect fail clock_skewed "$python" $checks/clock_tree.py --top skewed_top --netlist $cases/clock/skewed_top.v \
  --block skewed_block=$cases/clock/skewed_block.v --spef $cases/clock/skewed_top.spef \
  --block-spef skewed_block=$cases/clock/skewed_block.spef --sdc $cases/clock/skewed.sdc --work "$work/clock"
expect fail flat_late "$python" $checks/flat_timing.py --top late_top --netlist $cases/flat/late_top.v \
  --block late_block=$cases/flat/late_block.v --no-parasitics --sdc $cases/flat/late.sdc --work "$work/flat"

# Graded and ungraded kit views
expect fail grade_ungraded "$python" constraints/grade.py --check "$kit"
expect pass grade_graded "$python" constraints/grade.py --check "$grade"

# Trunk layers
expect fail trunk_m2 "$python" $checks/trunk_layers.py $cases/trunk/trunk_on_m2.def --layers M5,M6
expect pass trunk_m5_m6 "$python" $checks/trunk_layers.py $cases/trunk/trunk_on_m5_m6.def --layers M5,M6

# Idle power at each judged corner
expect fail idle_busy "$python" $checks/idle_power.py --top busy_idle --netlist $cases/idle/busy_idle.v \
  --no-parasitics --sdc $cases/idle/busy_idle.sdc --workload $cases/idle/workload.vcd --idle $cases/idle/idle.vcd \
  --scope tb/dut --work "$work/idle"
stopped=(--top busy_idle --netlist $cases/idle/busy_idle.v --no-parasitics --sdc $cases/idle/virtual_clock.sdc
  --workload $cases/idle/workload.vcd --idle $cases/idle/stopped_idle.vcd --scope tb/dut --corners TT,SS --judged TT,SS --jobs 2)
expect fail idle_corner_unlisted "$python" $checks/idle_power.py "${stopped[@]}" --limit 0.1 \
  --work "$work/idle_unlisted"
expect pass idle_corner_listed "$python" $checks/idle_power.py "${stopped[@]}" --limit 0.1 \
  --pending $cases/idle/pending_ss --work "$work/idle_listed"
expect fail idle_row_stale "$python" $checks/idle_power.py "${stopped[@]}" --limit 100 \
  --pending $cases/idle/pending_ss --work "$work/idle_stale"

# IR drop split between the levels
expect fail ir_high "$python" $checks/ir_split.py $cases/ir/bank_report.json $cases/ir/top_high_report.json
expect fail ir_no_ground "$python" $checks/ir_split.py $cases/ir/bank_report.json $cases/ir/top_no_ground_report.json
expect pass ir_within "$python" $checks/ir_split.py $cases/ir/bank_report.json $cases/ir/top_report.json

# Scan shift
expect fail scan_broken_netlist "$python" $checks/scan_shift.py $cases/scan/broken_link.v --top chain_slice \
  --work "$work/scan_broken"
expect fail scan_broken_list "$python" $checks/scan_shift.py $cases/scan/chain_slice.v --top chain_slice \
  --chains $cases/scan/broken_link_chains.txt --work "$work/scan_list"
expect fail scan_gate_shut "$python" $checks/scan_shift.py $cases/scan/gate_shut.v --top chain_slice \
  --work "$work/scan_gate"
expect pass scan_slice "$python" $checks/scan_shift.py $cases/scan/chain_slice.v --top chain_slice \
  --chains $cases/scan/chain_slice_chains.txt --work "$work/scan_slice"

# Mutant proofs and traces
expect fail mutants_bad "$python" $checks/mutant_proofs.py $mutants/bad.list --prover "$prover" \
  --work "$work/mutants"
expect fail mutants_bad_trace "$python" $checks/mutant_proofs.py $mutants/bad_trace.list \
  --prover "$prover" --tracer "$tracer" --work "$work/mutants_trace"
expect fail mutants_bad_drain "$python" $checks/mutant_proofs.py $mutants/bad_drain.list --prover "$prover" \
  --work "$work/mutants_drain"
expect fail mutants_bad_close "$python" $checks/mutant_proofs.py $mutants/bad_close.list --prover "$prover" \
  --work "$work/mutants_close"
expect fail mutants_bad_caught "$python" $checks/mutant_proofs.py $mutants/bad_caught.list --prover "$prover" \
  --simulator tools/simulate.sh --work "$work/mutants_caught"

# Gating checks on a list that claims a mutation passes
expect fail gating_bad "$python" $checks/gating_check.py --bench-file tb/vsc_tb_gating.sv --bench-file tb/vsc_tb_gating_drain.sv $cases/gating/bad.list \
  --work "$work/gating"

# Gating checks on a source folder that holds no rtl/
expect fail gating_no_source "$python" $checks/gating_check.py --bench-file tb/vsc_tb_gating.sv --bench-file tb/vsc_tb_gating_drain.sv $cases/gating/cases.list \
  --source-root $cases/gating --work "$work/gating_no_source"

echo "own checks selftest: $passed passed, $failed failed${only:+, $skipped not asked for}"
[[ $failed -eq 0 && $passed -gt 0 ]]
