#!/usr/bin/env bash
# Four-state simulation in Poppy

set -u -o pipefail

usage() {
  echo "usage: tools/simulate.sh [--vcd FILE] [--random-start MODULE] --log FILE TOP FILE_LIST [+PLUSARG...]"
  exit 2
}

vcd=()
start=()
log=""
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --vcd) vcd=(-vcd "$2"); shift 2 ;;
    --random-start) start=(--two-state=random:1 --two-state-module "$2"); shift 2 ;;
    --log) log=$2; shift 2 ;;
    *) usage ;;
  esac
done
[[ $# -ge 2 && -n $log ]] || usage
top=$1
list=$2
shift 2
[[ -s $list ]] || { echo "simulate: no file list $list"; exit 1; }

# Run without timing checks
# Every register starts unknown unless a module is given a random start in
# two states, as the gate-level bench runs do.
echo "simulate: $top from $list, log in $log"
timeout 7200 poppy sim -f "$list" --top "$top" -nospecify --threads 2 "${start[@]}" "${vcd[@]}" "$@" > "$log" 2>&1
status=$?
echo "simulate: exit status $status"
exit $status
