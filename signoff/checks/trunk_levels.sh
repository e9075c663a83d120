#!/usr/bin/env bash
# Trunk layers of both levels

set -u

if [[ $# -ne 2 ]]; then
  echo "usage: signoff/checks/trunk_levels.sh BANK_DEF TOP_DEF"
  exit 2
fi
bank_def=$1
top_def=$2
python=${PYTHON:-python3}
checks=$(dirname "$0")

# Check the bank on M5/M6 and the top on M6/M7
# The top is checked even when the bank fails, so that both figures are
# reported, and the status is the worse of the two.
echo "trunk: bank $bank_def, trunk layers M5/M6"
"$python" "$checks/trunk_layers.py" "$bank_def" --layers M5,M6
bank=$?
echo "trunk: top $top_def, trunk layers M6/M7"
"$python" "$checks/trunk_layers.py" "$top_def" --layers M6,M7 --block vsc_bank
top=$?

# Keep the worse status
if [[ $bank -ne 0 ]]; then
  exit $bank
fi
exit $top
