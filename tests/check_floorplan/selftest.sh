#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# selftest.sh  The floorplan and placement checks must fail on planted faults
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
results=build/flow/results/ihp-sg13g2/swt_lane/base
work=build/flow/check_floorplan
mkdir -p "$work"
rm -f "$work"/clean_*.log
source tests/verdict.sh

for file in $results/2_floorplan.odb $results/3_3_place_gp.odb; do
    [ -f "$file" ] || { echo "FAIL  setup  $file is missing (make lane-gpl first)"; echo "0 passed, 1 failed"; exit 1; }
done

check() {
    local script=$1 odb=$2 stage=$3 config=$4 log=$5
    env DESIGN_ODB="$odb" LEVEL=swt_lane STAGE="$stage" CONFIG="$config" REPORTS="${log%.log}.grid" \
        openroad -no_init -exit -threads 1 flow/lib/check_$script.tcl > "$log" 2>&1
}

# Each fault must fail its own check, with a line that the clean database does not give
while read -r fault script stage good item; do
    clean_log=$work/clean_${script}_$good.log
    [ -f "$clean_log" ] || check "$script" "$results/$good.odb" "$stage" flow/swt_lane/config.mk "$clean_log"
    openroad_log=$work/$fault.make.log
    env GOOD_ODB="$results/$good.odb" BAD_ODB="$work/$fault.odb" FAULT="$fault" \
        openroad -no_init -exit -threads 1 tests/check_floorplan/faults.tcl > "$openroad_log" 2>&1 \
        || { verdict 0 "$fault" "the fault could not be planted (see $openroad_log)"; continue; }
    check "$script" "$work/$fault.odb" "$stage" flow/swt_lane/config.mk "$work/$fault.log"
    status=$?
    line=$(grep -m1 "^FAIL  $item " "$work/$fault.log")
    clean=$(grep -m1 "^[A-Z]*  $item " "$clean_log")
    verdict $([ $status = 1 ] && [ -n "$line" ] && [ "$line" != "$clean" ] && echo 1 || echo 0) "$fault" \
        "check_$script exits $status, $item fails${line:+ (${line#FAIL  $item  })}"
done <<'FAULTS'
orientation    floorplan  global     3_3_place_gp  bank_d1_w0
pin_side       floorplan  global     3_3_place_gp  pin_sides
keepout        floorplan  global     3_3_place_gp  keepouts
chain          floorplan  global     3_3_place_gp  scan_chains
utilization    floorplan  floorplan  2_floorplan   utilization
macro_outside  placed     global     3_3_place_gp  macro_core
macro_overlap  placed     global     3_3_place_gp  macro_overlap
macro_grid     placed     global     3_3_place_gp  macro_grid
macro_status   placed     global     3_3_place_gp  macro_status
macro_orient   placed     global     3_3_place_gp  macro_orient
supply_open    placed     global     3_3_place_gp  supply_open
supply_net     placed     global     3_3_place_gp  supply_nets
grid_gap       placed     global     3_3_place_gp  grid_VDD
FAULTS

# Signals above Metal5 in the settings
sed -E 's/^(export MAX_ROUTING_LAYER[[:space:]]*=[[:space:]]*)Metal5/\1TopMetal1/' flow/swt_lane/config.mk > "$work/config.mk"
grep -Eq '^export MAX_ROUTING_LAYER[[:space:]]*=[[:space:]]*TopMetal1' "$work/config.mk" \
    || verdict 0 layers "the fault could not be planted in $work/config.mk"
check floorplan "$results/3_3_place_gp.odb" global "$work/config.mk" "$work/layers.log"
status=$?
grep -q "^FAIL  routing_layers " "$work/layers.log"
named=$?
verdict $([ $status = 1 ] && [ $named = 0 ] && echo 1 || echo 0) layers "check exits $status, routing_layers fails"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
