#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# faults.sh  The four-state check must fail on RTL with reset faults
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."
work=build/sims/fourstate_faults
source tests/verdict.sh

# Copy of rtl/ with one regular expression replaced, which must match once
plant() {
    local name=$1 file=$2 pattern=$3 replacement=$4
    rm -rf "$work/$name"
    mkdir -p "$work/$name"
    cp -r rtl "$work/$name/rtl"
    python3 - "$work/$name/rtl/$file" "$pattern" "$replacement" <<'PY'
import re, sys
path, pattern, replacement = sys.argv[1:]
text, count = re.subn(pattern, replacement, open(path).read(), flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{path}: the pattern matches {count} times")
open(path, "w").write(text)
PY
}

# Each fault must end in FAIL with an unknown output, not in a tool error
run_fault() {
    local name=$1
    local log=$work/$name/fourstate.log
    scripts/fourstate.sh --rtl "$work/$name" --out "$work/$name/run" > "$log" 2>&1
    local status=$?
    local line
    line=$(grep -m1 '^FAIL  fourstate  .*unknown control output' "$log")
    local first
    first=$(grep -m1 '^UNKNOWN' "$log")
    verdict $([ $status = 1 ] && [ -n "$line" ] && echo 1 || echo 0) "$name" \
        "fourstate exits $status${line:+, ${line#FAIL  fourstate  }}${first:+, first: ${first#UNKNOWN  }}"
}

# Output valid without its reset
if plant merge_valid swt_merge.sv \
    '^( *)always_ff @\(posedge clk or negedge rst_n\) begin\n *if \(!rst_n\)\n *axis_tvalid <= 1.b0;\n *else\n' \
    '\1always_ff @(posedge clk) begin\n'; then
    run_fault merge_valid
else
    verdict 0 merge_valid "the fault could not be planted"
fi

# FIFO empty flag left out of the reset, seen at the first edge after it
if plant fifo_empty swt_merge.sv '^ *fifo_empty <= 1.b1;\n' ''; then
    run_fault fifo_empty
else
    verdict 0 fifo_empty "the fault could not be planted"
fi

# Commit request left out of the ring reset, seen in the first read of COMMIT
if plant commit_req swt_ring_node.sv '^ *commit_req <= 1.b0;\n' ''; then
    run_fault commit_req
else
    verdict 0 commit_req "the fault could not be planted"
fi

echo "$passed passed, $failed failed"
[ $failed = 0 ]
