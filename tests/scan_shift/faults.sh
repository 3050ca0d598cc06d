#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# faults.sh  The scan shift check must fail on miswired netlists
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
netlist=${1:-build/sims/netlists/swt_lane_3_place.v}
work=build/sims/scan_shift_faults
source tests/verdict.sh

[ -f "$netlist" ] || { echo "FAIL  setup  $netlist is missing"; echo "0 passed, 1 failed"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Copy of the netlist with scan pins of flops in file order rewired
plant() {
    python3 - "$netlist" "$work/$1.v" "$1" <<'PY'
import re, sys
source, target, fault = sys.argv[1:]
text = open(source).read()
flops = list(re.finditer(r"\bsg13g2_sdf\w+ (\\\S+ |\w+) *\((.*?)\);", text, re.S))
if len(flops) < 2000:
    sys.exit(f"{source}: only {len(flops)} scan flops")

def pin(flop, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", flop.group(2))
    if match is None:
        sys.exit(f"{flop.group(1)} has no {name} pin")
    return flop.start(2) + match.start(1), flop.start(2) + match.end(1), match.group(1)

edits = []
if fault == "si_open":
    start, end, _ = pin(flops[500], "SCD")
    edits.append((start, end, "scan_fault_open"))
elif fault == "si_swap":
    first, second = pin(flops[100], "SCD"), pin(flops[1900], "SCD")
    edits += [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
elif fault == "sce_low":
    start, end, _ = pin(flops[1200], "SCE")
    edits.append((start, end, "1'b0"))
for start, end, value in sorted(edits, reverse=True):
    text = text[:start] + value + text[end:]
open(target, "w").write(text)
print(", ".join(f"{value} at offset {start}" for start, _, value in edits))
PY
}

for fault in si_open si_swap sce_low; do
    if ! plant $fault > "$work/$fault.plant.log" 2>&1; then
        verdict 0 $fault "the fault could not be planted ($(tail -1 "$work/$fault.plant.log"))"
        continue
    fi
    scripts/scan_shift.py "$work/$fault.v" --out "$work/$fault" > "$work/$fault.log" 2>&1
    status=$?
    line=$(grep -m1 '^FAIL  scan_shift  ' "$work/$fault.log")
    first=$(grep -m1 '^ERROR  ' "$work/$fault.log")
    verdict $([ $status = 1 ] && [ -n "$line" ] && [ -n "$first" ] && echo 1 || echo 0) $fault \
        "scan_shift exits $status${first:+, ${first#ERROR  }}"
done

# A chain across both clock domains, and a flop left off it
scripts/scan_shift.py tests/cases/scan_shift/mixed_domains.v --out "$work/mixed_domains" > "$work/mixed_domains.log" 2>&1
status=$?
mixed=$(grep -m1 '^ERROR  chain 0 mixes clock domains clk, ring_clk' "$work/mixed_domains.log")
left=$(grep -m1 '^ERROR  scan flops on no chain: 1, unchained' "$work/mixed_domains.log")
verdict $([ $status = 1 ] && [ -n "$mixed" ] && [ -n "$left" ] && echo 1 || echo 0) mixed_domains \
    "scan_shift exits $status${mixed:+, ${mixed#ERROR  }}${left:+, ${left#ERROR  }}"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
