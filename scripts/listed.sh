#!/usr/bin/env bash
# Own check against the pending list
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "listed: FAIL, usage: scripts/listed.sh KEY COMMAND..."
  exit 1
fi
key="$1"
shift
pending="${PENDING_FILE:-signoff/pending}"
if [ ! -r "$pending" ]; then
  echo "listed: FAIL, cannot read $pending"
  exit 1
fi

# A row of the key reads "KEY:FIGURE  VALUE UNIT reason", a miss "miss: FIGURE VALUE UNIT over|under LIMIT".
# With no status, only the rows are read.
judge() {
  awk -v key="$key" -v pending="$pending" -v status="$1" '
    function refuse(text) {
      print "listed: FAIL, " text
      failed++
    }

    FILENAME == ARGV[1] {
      if ($0 ~ /^[ \t]*(#|$)/) next
      if ($1 != key && index($1, key ":") != 1) next
      figure = substr($1, length(key) + 2)
      rest = $0
      sub(/^[ \t]*[^ \t]+[ \t]*/, "", rest)
      if (figure == "") {
        refuse(pending " line " FNR ": the row of " key " names no figure; write " key ":FIGURE  VALUE UNIT reason")
        next
      }
      if (figure in limit) {
        refuse(pending " line " FNR ": " $1 " stands twice")
        next
      }
      if (!match(rest, /^-?[0-9]+(\.[0-9]+)?/)) {
        refuse(pending " line " FNR ": " $1 " gives no value before its reason")
        next
      }
      value = substr(rest, 1, RLENGTH)
      rest = substr(rest, RLENGTH + 1)
      sub(/^ /, "", rest)
      if (!match(rest, /^[A-Za-z%]+/)) {
        refuse(pending " line " FNR ": " $1 " gives no unit after " value)
        next
      }
      unit = substr(rest, 1, RLENGTH)
      if (split(substr(rest, RLENGTH + 1), words) < 3) {
        refuse(pending " line " FNR ": " $1 " needs its reason, in three words or more")
        next
      }
      limit[figure] = value
      units[figure] = unit
      order[++rows] = figure
      next
    }

    /^miss: / {
      misses++
      if (NF != 6 || $3 !~ /^-?[0-9]+(\.[0-9]+)?$/ || ($5 != "over" && $5 != "under") || $6 !~ /^-?[0-9]+(\.[0-9]+)?$/) {
        refuse("cannot read the miss line \"" $0 "\"")
        next
      }
      figure = $2
      shown = $2 " " $3 " " $4 " " $5 " " $6
      if (!(figure in limit)) {
        refuse(shown " is not listed: no row " key ":" figure " in " pending)
        next
      }
      seen[figure] = 1
      if ($4 != units[figure]) {
        refuse(shown " is listed in " units[figure] ", not " $4)
      } else if (($5 == "over" && $3 + 0 > limit[figure] + 0) || ($5 == "under" && $3 + 0 < limit[figure] + 0)) {
        refuse(shown " is beyond its listed " limit[figure] " " units[figure])
      } else {
        print "listed: " shown ", within its listed " limit[figure] " " units[figure]
      }
    }

    END {
      if (status == "") exit (failed > 0)
      if (status == 0) {
        if (misses) refuse(key " passed but printed " misses " miss lines")
        for (row = 1; row <= rows; row++)
          refuse(key " passes " order[row] ", which still stands in " pending "; remove its row")
      } else if (status == 3) {
        if (!misses) refuse(key " ended on misses but printed no miss line")
        for (row = 1; row <= rows; row++)
          if (!(order[row] in seen))
            refuse(key ":" order[row] " stands in " pending " but does not miss; renew or remove its row")
      } else {
        refuse(key " ended with status " status ", which no row can waive; only misses alone (status 3) can be listed")
      }
      if (failed) exit 1
      if (status == 3) print "listed: " key " misses only where " pending " lists it"
      exit 0
    }
  ' "$pending" "${2:-/dev/null}"
}

# Refuse a list that cannot be read before the check runs.
judge "" || exit 1

# Run the check with its output shown and kept.
output=$(mktemp)
status_file=$(mktemp)
trap 'rm -f "$output" "$status_file"' EXIT
CHECK_STATUS_FILE="$status_file" "$@" 2>&1 | tee "$output"
status=${PIPESTATUS[0]}

# Make ends with 2 on any failed recipe, so a check run through make appends its own status to
# CHECK_STATUS_FILE. Status 3 means misses alone, and counts only if every recorded status is 0 or 3.
if [ "$status" -ne 0 ] && [ -s "$status_file" ]; then
  recorded=$(awk '$0 != 0 && $0 != 3 { print; hard = 1; exit } $0 == 3 { misses = 1 } END { if (!hard && misses) print 3 }' "$status_file")
  [ -z "$recorded" ] || status=$recorded
fi

judge "$status" "$output"
