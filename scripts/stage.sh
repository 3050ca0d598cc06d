#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stage.sh  Run a flow stage when its inputs' content changed
# ----------------------------------------------------------------------------
# Usage: stage.sh STAMP [-i INPUT]... [-o OUTPUT]... -- COMMAND...
# A directory given as input stands for every file below it.
set -euo pipefail

stamp=$1
shift
inputs=()
outputs=()
while [ $# -gt 0 ]; do
    case $1 in
        -i) inputs+=("$2"); shift 2 ;;
        -o) outputs+=("$2"); shift 2 ;;
        --) shift; break ;;
        *)  echo "stage.sh: unexpected argument $1" >&2; exit 2 ;;
    esac
done
[ $# -gt 0 ] || { echo "stage.sh: no command for $stamp" >&2; exit 2; }

# Content key
key_of_inputs() {
    printf '%s\n' "$*"
    local input
    for input in "${inputs[@]}"; do
        if [ -d "$input" ]; then
            find "$input" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
        elif [ -f "$input" ]; then
            sha256sum "$input"
        else
            echo "stage.sh: input $input of $stamp is missing" >&2
            return 1
        fi
    done
}
key=$(key_of_inputs "$@" | sha256sum | cut -d' ' -f1)

current=1
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ] || current=0
for output in "${outputs[@]}"; do
    [ -e "$output" ] || current=0
done
if [ $current = 1 ]; then
    echo "stage: $(basename "$stamp") is up to date"
    exit 0
fi

# Run
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
start=$(date +%s)
"$@"
for output in "${outputs[@]}"; do
    [ -e "$output" ] || { echo "stage.sh: $(basename "$stamp") left no $output" >&2; exit 1; }
done
echo "$key" > "$stamp"
echo "stage: $(basename "$stamp") done in $(( $(date +%s) - start )) s"
