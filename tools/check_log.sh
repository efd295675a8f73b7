#!/usr/bin/env bash
# ============================================================================
# check_log.sh  Fails on layout log lines of unmatched constraint names
# ============================================================================
set -euo pipefail

log="$1"
if [ ! -s "$log" ]; then
    echo "check_log: $log is missing or empty" >&2
    exit 1
fi

# A stage that stopped on an error is no pass.
if grep -E '^(Error: |\[ERROR )' "$log" >&2; then
    echo "check_log: $log ends in an error" >&2
    exit 1
fi

# laypnr reports a query that matches nothing as an STA warning "... not found."
if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.' "$log" >&2; then
    echo "check_log: $log has constraints that match nothing" >&2
    exit 1
fi
echo "check_log: $log names no missing object"
