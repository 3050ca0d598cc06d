#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# faults.sh  check_views.sh must fail on each broken hand-off view
# ----------------------------------------------------------------------------
# Usage: faults.sh HANDOFF_DIR [TOP_ODB]
# Each case copies the views, breaks one and expects the check to fail, in
# the named check where one is given with --in.
set -uo pipefail

cd "$(dirname "$0")/../.."
root=$(pwd)
views=$(cd "$1" && pwd)
top_odb=$(realpath -m "${2:-build/flow/results/ihp-sg13g2/swt_top/eco2/6_final.odb}")
work=${FAULTS_WORK:-build/check_views_faults}
passed=0
failed=0

check() {
    scripts/check_views.sh "$1" build/kit/sram "$top_odb"
}

expect_failure() {
    local name=$1 within=
    shift
    if [ "$1" = --in ]; then
        within=$2
        shift 2
    fi
    rm -rf "$work/$name"
    mkdir -p "$work"
    rsync -a --exclude check "$views/" "$work/$name/"
    if ! (cd "$work/$name" && "$@") > "$work/$name.break.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $name  the view could not be broken (log $work/$name.break.log)"
    elif check "$work/$name" > "$work/$name.log" 2>&1; then
        failed=$((failed + 1))
        echo "FAIL  $name  the check passed on a broken view (log $work/$name.log)"
    elif [ -n "$within" ] && ! grep -q "^FAIL  $within " "$work/$name.log"; then
        failed=$((failed + 1))
        echo "FAIL  $name  $within passed on a broken view (log $work/$name.log)"
    else
        passed=$((passed + 1))
        echo "PASS  $name  $(grep -m1 "^FAIL  ${within:-}" "$work/$name.log")"
    fi
}

# The top's abstract as write_abstract_lef gives it, with antenna figures
bounding_box_abstract() {
    printf 'read_db %s\nwrite_abstract_lef -bloat_occupied_layers lef/swt_top.lef\n' "$top_odb" > abstract.tcl
    openroad -no_init -exit -threads 1 abstract.tcl &&
        openroad -python -no_splash -no_init -exit -threads 1 "$root/scripts/antenna_lef.py" "$top_odb" lef/swt_top.lef &&
        rm abstract.tcl
}

# A Metal3 obstruction in the north-east corner of the box, in the keep-out
keepout_obstruction() {
    awk '$1 == "SIZE" { width = $2; height = $4 }
        { print }
        $1 == "OBS" { obs = 1 }
        obs && $0 == "    LAYER Metal3 ;" && !done {
            printf "     RECT  %.3f %.3f %.3f %.3f ;\n", width - 10, height - 10, width - 5, height - 5
            done = 1
        }
        END { exit !done }' lef/swt_top.lef > lef/swt_top.lef.new && mv lef/swt_top.lef.new lef/swt_top.lef
}

# Control: the views as built pass
if check "$views" > "$work.control.log" 2>&1; then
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
expect_failure bbox_abstract --in outline_swt_top bounding_box_abstract
expect_failure keepout_obs   --in outline_swt_top keepout_obstruction

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
