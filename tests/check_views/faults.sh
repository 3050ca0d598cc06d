#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# faults.sh  check_views.sh must fail on each broken hand-off view
# ----------------------------------------------------------------------------
# Usage: faults.sh HANDOFF_DIR
# Each case copies the views, breaks one and expects the check to fail.
set -uo pipefail

cd "$(dirname "$0")/../.."
views=$(cd "$1" && pwd)
work=${FAULTS_WORK:-build/check_views_faults}
passed=0
failed=0

expect_failure() {
    local name=$1
    shift
    rm -rf "$work/$name"
    mkdir -p "$work"
    rsync -a --exclude check "$views/" "$work/$name/"
    (cd "$work/$name" && "$@")
    if scripts/check_views.sh "$work/$name" > "$work/$name.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $name  the check passed on a broken view (log $work/$name.log)"
    else
        passed=$((passed + 1))
        echo "PASS  $name  $(grep -m1 '^FAIL' "$work/$name.log")"
    fi
}

# Control: the views as built pass
if scripts/check_views.sh "$views" > "$work.control.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  control  $(tail -1 "$work.control.log")"
else
    failed=$((failed + 1))
    echo "FAIL  control  the views as built fail (log $work.control.log)"
fi

expect_failure missing_spef  rm spef/swt_top_typ_1p20V_25C.spef
expect_failure cut_lef       sed -i '/^ *PIN scan_en/,$d' lef/swt_lane.lef
expect_failure cut_antenna   sed -i '/^  PIN scan_in\[0\]$/,/^  END scan_in\[0\]$/{/ANTENNA/d}' lef/swt_lane.lef
expect_failure spef_warning  sh -c 'printf "%s\n" "[WARNING STA-1650] build/signoff/swt_lane/parasitics/slow_1p08V_125C.spef line 1, net clonenet_1_g_input\\[0\\].u_channel/clk_accept not found." >> logs/swt_lane_slow.log'
expect_failure bad_liberty   sed -i '0,/cell *(/s/cell *(/cel (/' lib/swt_top_fast.lib
expect_failure cut_netlist   sed -i '$d' netlist/swt_lane.v
expect_failure unknown_pin   sed -i '$a set_load 0.01 [get_ports no_such_port]' sdc/swt_top_func.sdc
expect_failure lane_gds_gone cp gds/swt_lane.gds gds/swt_top.gds

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
