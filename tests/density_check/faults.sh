#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# faults.sh  Density check against the unfilled lane
# ----------------------------------------------------------------------------
# Usage: faults.sh UNFILLED_LANE_GDS
# The lane as routed, before fill, is under the kit's Metal1 to Metal5
# minimum, so the check must fail on it.
set -uo pipefail

cd "$(dirname "$0")/../.."
[ -s "$1" ] || { echo "FAIL  no GDS $1"; exit 1; }
output=$(${PYTHON_EXE:-python3} scripts/density_check.py "$1" --parent-layers TopMetal2 2>&1)
status=$?
printf '%s\n' "$output" | grep -E '^(FAIL|PASS)' | head -8
if [ $status = 1 ] && printf '%s\n' "$output" | grep -q '^FAIL  Metal2 global'; then
    echo "PASS  unfilled lane fails the density check"
    exit 0
fi
echo "FAIL  unfilled lane gave exit $status"
exit 1
