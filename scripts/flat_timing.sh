#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# flat_timing.sh  Flat timing of both levels against the hierarchical result
# ----------------------------------------------------------------------------
# Usage: flat_timing.sh LANE_SIGNOFF TOP_SIGNOFF OUT
# LANE_SIGNOFF and TOP_SIGNOFF are the folders of full sign-off runs, which
# hold layout/final.v, parasitics/CORNER.spef and report.json.
set -uo pipefail

lane_run=${1:?usage: flat_timing.sh LANE_SIGNOFF TOP_SIGNOFF OUT}
top_run=${2:?usage: flat_timing.sh LANE_SIGNOFF TOP_SIGNOFF OUT}
out=${3:?usage: flat_timing.sh LANE_SIGNOFF TOP_SIGNOFF OUT}
cd "$(dirname "$0")/.."
root=$PWD
mkdir -p "$out"

fail() {
    echo "FAIL  flat_timing  $*"
    exit 1
}

# Libraries of each corner
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
declare -A cell_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m40C)
declare -A bank_corner=([slow]=slow_1p08V_125C [fast]=fast_1p32V_m55C)

for file in "$lane_run/layout/final.v" "$top_run/layout/final.v" "$lane_run/report.json" "$top_run/report.json"; do
    [ -f "$file" ] || fail "missing $file"
done

failed=0
table=""
for mode in func shift; do
    for corner in slow fast; do
        libs="$platform/sg13g2_stdcell_${cell_corner[$corner]}.lib"
        libs+=" $root/build/kit/sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${bank_corner[$corner]}.lib"
        top_spef=$(ls "$top_run"/parasitics/*"$corner"*.spef 2>/dev/null | head -1)
        lane_spef=$(ls "$lane_run"/parasitics/*"$corner"*.spef 2>/dev/null | head -1)
        [ -n "$top_spef" ] && [ -n "$lane_spef" ] || fail "no $corner parasitics in $top_run or $lane_run"
        report=$out/${mode}_$corner.txt
        rm -f "$report"
        env LIBS="$libs" LANE_NETLIST="$lane_run/layout/final.v" TOP_NETLIST="$top_run/layout/final.v" \
            LANE_SPEF="$lane_spef" TOP_SPEF="$top_spef" SWT_SDC=constraints/swt_top.sdc SIGNOFF_MODE=$mode \
            REPORT="$report" \
            timeout 3600 sta -no_init -no_splash -exit flow/lib/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 \
            || fail "sta stopped for $mode $corner, log $out/${mode}_$corner.log"
        grep -q '^hold_wns_ns ' "$report" 2>/dev/null || fail "no figures for $mode $corner in $report"
        if grep -q -i -E '^warning|\[warning' "$out/${mode}_$corner.log"; then
            grep -i -E -m 3 '^warning|\[warning' "$out/${mode}_$corner.log"
            fail "sta warned for $mode $corner, log $out/${mode}_$corner.log"
        fi

        # Hierarchical figures: the worse of the two levels
        hierarchy=$(python3 - "$lane_run/report.json" "$top_run/report.json" "$mode" "${cell_corner[$corner]}" <<'PYTHON'
import json, sys
lane, top, mode, corner = sys.argv[1:5]
values = []
for side in ("setup", "hold"):
    found = []
    for path in (lane, top):
        figures = json.load(open(path))["figures"]
        key = f"{side}_slack_{mode}_{corner}_ns"
        if key not in figures:
            sys.exit(f"missing figure {key} in {path}")
        found.append(float(figures[key]))
    values.append(min(found))
print(*values)
PYTHON
        ) || fail "hierarchical figures for $mode $corner: $hierarchy"
        read -r hier_setup hier_hold <<< "$hierarchy"
        flat_setup=$(awk '$1 == "setup_wns_ns" {print $2}' "$report")
        flat_hold=$(awk '$1 == "hold_wns_ns" {print $2}' "$report")
        verdict=PASS
        if awk -v s="$flat_setup" -v h="$flat_hold" 'BEGIN {exit !(s < 0 || h < 0)}'; then
            verdict=FAIL
            failed=1
        fi
        table+=$(printf '%-5s %-6s %-5s setup %8.3f flat %8.3f hierarchical   hold %8.3f flat %8.3f hierarchical' \
            "$verdict" "$mode" "$corner" "$flat_setup" "$hier_setup" "$flat_hold" "$hier_hold")$'\n'
    done
done

printf '%s' "$table" | tee "$out/summary.txt"
if [ $failed = 0 ]; then
    echo "PASS  flat_timing  no negative flat slack in any mode or corner"
else
    echo "FAIL  flat_timing  negative flat slack, paths in $out/*.txt.paths"
    exit 1
fi
