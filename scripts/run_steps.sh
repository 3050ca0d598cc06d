#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_steps.sh  Run make targets in chains and summarize their outcome
# ----------------------------------------------------------------------------
# Usage: run_steps.sh LOG_DIR CHAIN...
# A CHAIN is STEP[,STEP]... and runs its steps in order. Several chains run
# side by side. Each STEP is TARGET or TARGET:NEEDED, and a step whose NEEDED
# step of the same chain failed is counted as failed without being run.
set -uo pipefail

logs=$1
shift
mkdir -p "$logs"
rm -f "$logs"/*.outcome
make_command=${MAKE:-make}
parallel=$(( $# > 1 ))

run_chain() {
    local chain=$1 entry step needed start seconds outcome broken=" "
    local -a steps
    IFS=, read -r -a steps <<< "$chain"
    for entry in "${steps[@]}"; do
        step=${entry%%:*}
        needed=
        [ "$step" = "$entry" ] || needed=${entry#*:}
        start=$(date +%s)
        outcome=
        if [ -n "$needed" ] && [[ "$broken" == *" $needed "* ]]; then
            outcome="not run, $needed failed"
        elif [ "$parallel" = 1 ]; then
            # Side by side, a step's output goes to its log, shown once it ends
            $make_command --no-print-directory "$step" > "$logs/$step.log" 2>&1 || outcome="log $logs/$step.log"
            printf '\n==== %s ====\n' "$step"
            cat "$logs/$step.log"
        else
            $make_command --no-print-directory "$step" 2>&1 | tee "$logs/$step.log" || outcome="log $logs/$step.log"
        fi
        seconds=$(( $(date +%s) - start ))
        [ -z "$outcome" ] || broken+="$step "
        printf '%s|%s|%s\n' "$seconds" "$outcome" "$step" > "$logs/$step.outcome"
    done
}

start=$(date +%s)
jobs=()
for chain in "$@"; do
    run_chain "$chain" &
    jobs+=($!)
done
for job in "${jobs[@]}"; do
    wait "$job"
done

# Summary in the order given
passed=0
failed=0
printf '\n'
for chain in "$@"; do
    IFS=, read -r -a steps <<< "$chain"
    for entry in "${steps[@]}"; do
        step=${entry%%:*}
        if [ ! -f "$logs/$step.outcome" ]; then
            failed=$((failed + 1))
            printf '%-5s %-25s %6s    no outcome recorded\n' FAIL "$step" -
            continue
        fi
        IFS='|' read -r seconds outcome _ < "$logs/$step.outcome"
        if [ -z "$outcome" ]; then
            passed=$((passed + 1))
            printf '%-5s %-25s %6d s\n' PASS "$step" "$seconds"
        else
            failed=$((failed + 1))
            printf '%-5s %-25s %6d s  %s\n' FAIL "$step" "$seconds" "$outcome"
        fi
    done
done
echo "wall time $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
