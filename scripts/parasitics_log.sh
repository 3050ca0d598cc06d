#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# parasitics_log.sh  Fail on SPEF reader warnings in session logs
# ----------------------------------------------------------------------------
# Usage: parasitics_log.sh LOG...
# A SPEF net or pin that the reader cannot match is left without wire load,
# so a session that printed such a warning timed part of the design on bare
# pins. The reader's messages are numbered STA-16xx.
set -euo pipefail

[ $# -gt 0 ] || { echo "parasitics_log.sh: no log given" >&2; exit 2; }
failed=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "FAIL  $log is missing or empty"
        failed=1
        continue
    fi
    count=$(grep -c -E '\[WARNING STA-16[0-9]{2}\]' "$log" || true)
    if [ "$count" -gt 0 ]; then
        echo "FAIL  $log: $count SPEF reader warnings"
        grep -m 3 -E '\[WARNING STA-16[0-9]{2}\]' "$log"
        failed=1
    else
        echo "PASS  $log: no SPEF reader warning"
    fi
done
exit $failed
