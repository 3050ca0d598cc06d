#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest.sh  The floorplan check must fail on each planted fault
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
results=build/flow/results/ihp-sg13g2/swt_lane/base
work=build/flow/check_floorplan
mkdir -p "$work"
passed=0
failed=0

for file in $results/2_floorplan.odb $results/3_3_place_gp.odb; do
    [ -f "$file" ] || { echo "FAIL  setup  $file is missing (make lane-gpl first)"; echo "0 passed, 1 failed"; exit 1; }
done

check() {
    local odb=$1 stage=$2 config=$3 log=$4
    env DESIGN_ODB="$odb" LEVEL=swt_lane STAGE="$stage" CONFIG="$config" \
        openroad -no_init -exit -threads 1 flow/lib/check_floorplan.tcl > "$log" 2>&1
}

verdict() {
    local ok=$1 name=$2 detail=$3
    if [ "$ok" = 1 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  $detail"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $detail"
    fi
}

# Each fault must fail its own check
while read -r fault stage good item; do
    openroad_log=$work/$fault.make.log
    env GOOD_ODB="$results/$good.odb" BAD_ODB="$work/$fault.odb" FAULT="$fault" \
        openroad -no_init -exit -threads 1 tests/check_floorplan/faults.tcl > "$openroad_log" 2>&1 \
        || { verdict 0 "$fault" "the fault could not be planted (see $openroad_log)"; continue; }
    check "$work/$fault.odb" "$stage" flow/swt_lane/config.mk "$work/$fault.log"
    status=$?
    grep -q "^FAIL  $item " "$work/$fault.log"
    named=$?
    verdict $([ $status = 1 ] && [ $named = 0 ] && echo 1 || echo 0) "$fault" "check exits $status, $item fails"
done <<'FAULTS'
orientation  global     3_3_place_gp  bank_d1_w0
pin_side     global     3_3_place_gp  pin_sides
keepout      global     3_3_place_gp  keepouts
chain        global     3_3_place_gp  scan_chains
utilization  floorplan  2_floorplan   utilization
FAULTS

# Signals above Metal5 in the settings
sed 's/^export MAX_ROUTING_LAYER = Metal5/export MAX_ROUTING_LAYER = TopMetal1/' flow/swt_lane/config.mk > "$work/config.mk"
check "$results/3_3_place_gp.odb" global "$work/config.mk" "$work/layers.log"
status=$?
grep -q "^FAIL  routing_layers " "$work/layers.log"
named=$?
verdict $([ $status = 1 ] && [ $named = 0 ] && echo 1 || echo 0) layers "check exits $status, routing_layers fails"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
