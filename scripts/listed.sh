#!/usr/bin/env bash
# Own check against the pending list
#
# Usage: scripts/listed.sh KEY COMMAND...
# Runs an own check. A failure whose key stands in signoff/pending is a listed miss and does not fail
# the caller; a listed key whose check passes fails, because its row must then be removed.
set -uo pipefail

key="$1"
shift
pending=signoff/pending

listed=0
if [ -r "$pending" ] && grep -q "^${key}[[:space:]]" "$pending"; then
  listed=1
fi

"$@"
status=$?

if [ "$status" -ne 0 ] && [ "$listed" -eq 1 ]; then
  echo "listed: $key fails and stands in $pending"
  exit 0
fi
if [ "$status" -eq 0 ] && [ "$listed" -eq 1 ]; then
  echo "listed: FAIL, $key passes but still stands in $pending; remove its row"
  exit 1
fi
exit "$status"
