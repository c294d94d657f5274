#!/bin/sh
# Run one CI step; a failure passes only where signoff/pending lists flow:STEP
step=$1
shift
echo "== CI step $step"
if "$@"; then
  echo "CI step $step: PASS"
  exit 0
fi
if grep -q "^flow:$step[[:space:]]" signoff/pending; then
  echo "CI step $step: FAIL, listed as open in signoff/pending"
  exit 0
fi
echo "CI step $step: FAIL"
exit 1
