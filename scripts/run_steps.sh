#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_steps.sh  Run make targets in order and summarize their outcome
# ----------------------------------------------------------------------------
# Usage: run_steps.sh LOG_DIR STEP...
# Each STEP is TARGET or TARGET:NEEDED. A step whose NEEDED step failed is
# counted as failed without being run.
set -uo pipefail

logs=$1
shift
mkdir -p "$logs"
make_command=${MAKE:-make}

passed=0
failed=0
broken=" "
table=""
for entry in "$@"; do
    step=${entry%%:*}
    needed=
    [ "$step" = "$entry" ] || needed=${entry#*:}
    start=$(date +%s)
    if [ -n "$needed" ] && [[ "$broken" == *" $needed "* ]]; then
        outcome="not run, $needed failed"
    elif $make_command --no-print-directory "$step" 2>&1 | tee "$logs/$step.log"; then
        outcome=
    else
        outcome="log $logs/$step.log"
    fi
    seconds=$(( $(date +%s) - start ))
    if [ -z "$outcome" ]; then
        passed=$((passed + 1))
        table+=$(printf '%-5s %-25s %6d s' PASS "$step" "$seconds")$'\n'
    else
        failed=$((failed + 1))
        broken+="$step "
        table+=$(printf '%-5s %-25s %6d s  %s' FAIL "$step" "$seconds" "$outcome")$'\n'
    fi
done

printf '\n%s' "$table"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
