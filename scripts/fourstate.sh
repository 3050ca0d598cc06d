#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# fourstate.sh  Four-state reset simulation of swt_top
# ----------------------------------------------------------------------------
set -uo pipefail

usage() {
    echo "usage: scripts/fourstate.sh [--rtl ROOT] [--out DIR] [--limit SECONDS]" >&2
    exit 2
}

cd "$(dirname "$0")/.."
rtl_root=$PWD
out=build/sims/fourstate
limit=900

while [ $# -gt 0 ]; do
    case $1 in
        --rtl)   rtl_root=$(cd "${2:?}" && pwd) || usage; shift 2 ;;
        --out)   out=${2:?}; shift 2 ;;
        --limit) limit=${2:?}; shift 2 ;;
        *)       usage ;;
    esac
done

started=$(date +%s)

fail() {
    echo "FAIL  fourstate  $*"
    exit 1
}

# Exit status of a tool run under timeout
verdict_of() {
    local tool=$1 status=$2 log=$3
    [ $status = 0 ] && return
    [ $status = 124 ] && fail "$tool ran out of its $limit s (log $log)"
    fail "$tool exits $status (log $log)"
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in yosys iverilog vvp timeout python3; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done

stdcell_lib=${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=build/kit/sram
sram_lib=$sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
sram_models="$sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
             $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
bench=tests/fourstate/swt_top_fourstate_tb.sv
clock_gate=tests/fourstate/sg13g2_slgcp_1.v

[ -f "$stdcell_lib" ] || fail "$stdcell_lib is missing (PDK_ROOT)"
for file in $sram_lib $sram_models $bench $clock_gate; do
    [ -f "$file" ] || fail "$file is missing (make kit builds build/kit)"
done

files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
    || fail "no file list in design.json"
sources=
for file in $files; do
    [ -f "$rtl_root/$file" ] || fail "$rtl_root/$file is missing"
    sources+=" $rtl_root/$file"
done

rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# Only proc runs after elaboration: no setundef, no init values and no
# optimization that could resolve an unknown, so every flop starts at X.
netlist=$out/swt_top_rtl.v
timeout "$limit" yosys -q -l "$out/yosys.log" -p "
    read_liberty -lib $stdcell_lib
    read_liberty -lib $sram_lib
    read_slang --threads 2 --ignore-assertions --top swt_top $sources
    hierarchy -check -top swt_top
    proc
    check -assert
    write_verilog -noattr $netlist
" > /dev/null 2>&1
verdict_of yosys $? "$out/yosys.log"
[ -s "$netlist" ] || fail "yosys wrote no netlist"
if grep -q '^\s*initial\b' "$netlist"; then
    fail "the elaborated netlist holds initial values, so flops would not start unknown"
fi
flops=$(grep -c '^\s*always @(posedge' "$netlist")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# FUNCTIONAL selects the bank model without timing checks
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s swt_top_fourstate_tb -o "$out/sim.vvp" \
    $bench $netlist $clock_gate $sram_models > "$out/iverilog.log" 2>&1
verdict_of iverilog $? "$out/iverilog.log"

timeout "$limit" vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
verdict_of vvp $? "$out/sim.log"

grep -E '^(UNKNOWN|WINDOW)' "$out/sim.log"
result=$(grep -E '^FOURSTATE (PASS|FAIL):' "$out/sim.log" | tail -1)
seconds=$(( $(date +%s) - started ))
case $result in
    "FOURSTATE PASS: "*) echo "PASS  fourstate  ${result#FOURSTATE PASS: } ($flops clocked processes, $seconds s)"
                         exit 0 ;;
    "FOURSTATE FAIL: "*) fail "${result#FOURSTATE FAIL: } (log $out/sim.log)" ;;
    *)                   fail "the simulation gave no result line (log $out/sim.log)" ;;
esac
