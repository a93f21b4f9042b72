#!/usr/bin/env bash
# ============================================================================
# run_check.sh: run one own check against the pending list
# ============================================================================
# Usage: scripts/run_check.sh KEY COMMAND...
#
# A check that fails (exit 1) is taken as open only while signoff/pending lists
# KEY. A check that cannot run (any other non-zero exit) always fails, and a
# listed check that passes fails too, since its row must then be removed.

set -u
key=$1
shift

pending="$(dirname "$0")/../signoff/pending"
listed=0
if [ -f "$pending" ] && grep -Eq "^${key}[[:space:]]" "$pending"; then
    listed=1
fi

"$@"
status=$?

if [ "$status" -eq 0 ]; then
    if [ "$listed" -eq 1 ]; then
        echo "CHECK $key passes but is listed in $pending: remove its row"
        exit 1
    fi
    echo "CHECK $key PASS"
    exit 0
fi
if [ "$status" -eq 1 ] && [ "$listed" -eq 1 ]; then
    echo "CHECK $key OPEN (listed in $pending)"
    exit 0
fi
echo "CHECK $key FAIL (exit $status)"
exit "$status"
