#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# faults.sh  The level figures and flat timing checks fail on bad runs
# ----------------------------------------------------------------------------
# Usage: faults.sh [LANE_SIGNOFF TOP_SIGNOFF]
set -uo pipefail

cd "$(dirname "$0")/../.."
lane=${1:-build/signoff/swt_lane}
top=${2:-build/signoff/swt_top}
work=build/sims/level_faults
source tests/verdict.sh

for file in "$lane/report.json" "$top/report.json"; do
    [ -f "$file" ] || { echo "FAIL  setup  $file is missing (run both sign-offs first)"; echo "0 passed, 1 failed"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Copy of a run with its report and IR logs only
copy_run() {
    mkdir -p "$2/ir"
    cp "$1/report.json" "$2/"
    cp "$1"/ir/*.log "$2/ir/"
}

# A top whose VDD drop takes the sum over 3 %
copy_run "$top" "$work/high_drop"
sed -i -E 's/^(Percentage drop[[:space:]]*:[[:space:]]*)[0-9.]+/\12.95/' "$work/high_drop/ir/VDD.log"
output=$(python3 scripts/level_figures.py "$lane/report.json" "$work/high_drop/report.json" 2>&1)
status=$?
verdict $([ $status = 1 ] && grep -q '^FAIL  ir_sum_VDD' <<< "$output" && echo 1 || echo 0) high_drop \
    "level_figures exits $status on a 2.95 % top drop"

# A run without IR reports
copy_run "$top" "$work/no_ir"
rm -f "$work/no_ir"/ir/*.log
output=$(python3 scripts/level_figures.py "$lane/report.json" "$work/no_ir/report.json" 2>&1)
status=$?
verdict $([ $status = 1 ] && grep -q 'no IR report' <<< "$output" && echo 1 || echo 0) no_ir \
    "level_figures exits $status without IR reports"

# A flat run with a level's parasitics missing
mkdir -p "$work/no_spef/layout" "$work/no_spef/parasitics"
cp "$top/report.json" "$work/no_spef/"
cp "$top/layout/final.v" "$work/no_spef/layout/"
output=$(scripts/flat_timing.sh "$lane" "$work/no_spef" "$work/flat" 2>&1)
status=$?
verdict $([ $status = 1 ] && grep -q '^FAIL  flat_timing  no slow parasitics' <<< "$output" && echo 1 || echo 0) no_spef \
    "flat_timing exits $status without the top's parasitics"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
