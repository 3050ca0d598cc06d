#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  The withdrawn SRAM macro must fail the lane's synthesis set-up
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=$PWD/build/flow/check_kit
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# Elaboration with the lane's settings, on a probe design
elaborate() {
    local name=$1 rtl=$2
    shift 2
    make --no-print-directory -f "${FLOW_HOME:?}/Makefile" \
        DESIGN_CONFIG="$PWD/flow/swt_lane/config.mk" WORK_HOME="$work/$name" NUM_CORES=1 \
        DESIGN_NAME=kit_probe VERILOG_FILES="$PWD/tests/cases/check_kit/$rtl" YOSYS_FLAGS= "$@" \
        do-yosys-canonicalize > "$work/$name.log" 2>&1
}

expect() {
    local outcome=$1 name=$2 detail=$3
    if [ "$outcome" = 1 ]; then
        passed=$((passed + 1))
        echo "PASS  $name  $detail"
    else
        failed=$((failed + 1))
        echo "FAIL  $name  $detail (log $work/$name.log)"
    fi
}

# Control: the 256x32 bank links from the kit copy
elaborate control bank_probe.sv
expect $([ $? = 0 ] && echo 1 || echo 0) control "RM_IHPSG13_2P_256x32_c2_bm_bist links"

# The withdrawn macro in the netlist
elaborate netlist withdrawn_probe.sv
status=$?
grep -rq "unknown module .RM_IHPSG13_2P_512x32_c2_bm_bist" "$work/netlist.log" "$work/netlist/logs"
named=$?
expect $([ $status != 0 ] && [ $named = 0 ] && echo 1 || echo 0) netlist \
    "a netlist with RM_IHPSG13_2P_512x32_c2_bm_bist fails (exit $status)"

# The withdrawn macro's views asked of the kit copy
elaborate views withdrawn_probe.sv SRAM_MACROS=RM_IHPSG13_2P_512x32_c2_bm_bist
status=$?
expect $([ $status != 0 ] && echo 1 || echo 0) views \
    "views of RM_IHPSG13_2P_512x32_c2_bm_bist are not in build/kit (exit $status)"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
