#!/usr/bin/env bash
# Result lines of check_tree.tcl and flat_timing.tcl logs, for a run record
#
#   bash scripts/flat_excerpt.sh "routed top of cb21c30, commit X" LOG... > runs/flat_timing_cb21c30.txt
set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: flat_excerpt.sh TITLE LOG..." >&2
  exit 2
fi
title=$1
shift

echo "Written by scripts/flat_excerpt.sh from the logs of scripts/check_tree.tcl and scripts/flat_timing.tcl: $title"
for log in "$@"; do
  # A run that stopped early has no count line, and its figures are not used.
  summary=$(grep -E '^(check_tree|flat_timing) .*: [0-9]+ checks, [0-9]+ failed' "$log" | tail -1 || true)
  if [ -z "$summary" ]; then
    echo "flat_excerpt: $log has no count line" >&2
    exit 1
  fi
  echo
  echo "== $(basename "$log" .log): $summary"
  grep -E '^(PASS|FAIL|NOTE) ' "$log"
done
