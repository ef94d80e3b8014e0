#!/usr/bin/env bash
# ==============================================================================
# own_check.sh  Runs one of the project's own checks against signoff/pending
# ==============================================================================

# Usage: scripts/own_check.sh KEY LOG COMMAND [ARGUMENTS...]
# A failing check passes as PENDING only while signoff/pending holds a row
# 'KEY reason'. A row for a check that passes is stale and fails.

set -u -o pipefail

key=$1
log=$2
shift 2

mkdir -p "$(dirname "$log")"
row=""
if [ -f signoff/pending ]; then
  row=$(grep -E "^$key[[:space:]]" signoff/pending || true)
fi

if "$@" > "$log" 2>&1; then
  if [ -n "$row" ]; then
    echo "FAIL    $key: passes, but signoff/pending still lists it"
    exit 1
  fi
  echo "PASS    $key"
  exit 0
fi

grep -E "^(FAIL|PENDING)" "$log" | head -20
if [ -n "$row" ]; then
  echo "PENDING $key: ${row#$key}"
  exit 0
fi
echo "FAIL    $key (log $log)"
exit 1
