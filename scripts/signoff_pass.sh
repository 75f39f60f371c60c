#!/usr/bin/env bash
# Runs the sign-off and fails unless its verdict line reads SIGNOFF PASS
# The sign-off exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL, and only a pass is signed off.
set -uo pipefail

log=$(mktemp)
trap 'rm -f "$log"' EXIT

"${SIGNOFF:-signoff}" run "$@" | tee "$log"
status=${PIPESTATUS[0]}

verdict=$(grep -E '^SIGNOFF [A-Z]+' "$log" | tail -n 1)
if [ -z "$verdict" ]; then
    echo "signoff_pass: no verdict line (exit $status)" >&2
    exit 1
fi
case "$verdict" in
    "SIGNOFF PASS"*) exit "$status" ;;
    *) echo "signoff_pass: not signed off: $verdict" >&2; exit 1 ;;
esac
