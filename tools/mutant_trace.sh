#!/usr/bin/env bash
# Lockstep traces of a mutated RTL copy and the design
#
# Usage: tools/mutant_trace.sh ROOT MUTATED_ROOT SCOPE_FILE BENCH_FILE WORK
# The bench prints TRACE lines and ends with TRACE END. Exit 1: the traces
# differ, 0: they are alike (no proof of anything), 2: a run failed.
set -uo pipefail

root=$(realpath "$1")
mutated=$(realpath "$2")
scope_file=$(realpath "$3")
bench_file=$(realpath "$4")
work=$(realpath -m "$5")
bench_top=$(basename "$bench_file" .sv)

rm -rf "$work"
mkdir -p "$work"

# simulate the bench on the design and on the mutated copy
for side in design mutated; do
    side_root=$root
    [ $side = mutated ] && side_root=$mutated
    {
        echo "$side_root/rtl/vsc_pkg.sv"
        ls "$side_root"/rtl/*.sv | grep -v '/vsc_pkg.sv$'
        echo "$root/tb/fakeregfile_64x64.sv"
        echo "$root/tb/ICGx2_ASAP7_75t_R.sv"
        echo "$root/tb/TIEHIx1_ASAP7_75t_R.sv"
        echo "$root/tb/TIELOx1_ASAP7_75t_R.sv"
        echo "$scope_file"
        echo "$bench_file"
    } > "$work/$side.f"
    echo "mutant trace: $bench_top on the $side RTL"
    timeout 900 poppy sim -f "$work/$side.f" --top "$bench_top" --threads 1 > "$work/$side.log" 2>&1 \
        || { tail -20 "$work/$side.log"; echo "mutant trace: the $side run failed"; exit 2; }
    grep -q "^TRACE END" "$work/$side.log" || { echo "mutant trace: the $side run has no TRACE END"; exit 2; }
    grep "^TRACE" "$work/$side.log" > "$work/$side.trace"
done

# compare the traces line by line
if diff "$work/design.trace" "$work/mutated.trace" > "$work/trace.diff"; then
    echo "mutant trace: ALIKE ($(wc -l < "$work/design.trace") lines)"
    exit 0
fi
head -8 "$work/trace.diff" | sed 's/^/mutant trace: /'
echo "mutant trace: DIFFERENT (first difference above, all in $work/trace.diff)"
exit 1
