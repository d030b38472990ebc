#!/bin/bash
# Fails when a layout log shows a constraint that matched nothing.
set -euo pipefail

status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "check_constraints_log: $log is missing or empty"
        status=1
        continue
    fi
    if grep -E "STA-036[0-9]|STA-0471| not found\.|does nothing" "$log"; then
        echo "check_constraints_log: $log has constraints that match nothing"
        status=1
    fi
done
exit $status
