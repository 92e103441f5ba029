#!/bin/bash
# Stage stamps by input content

# Usage: stage_stamp.sh check STAMP, then stage_stamp.sh commit STAMP once the stage has run.
# STAMP.manifest lists the stage's inputs, outputs and settings, one "input PATH", "output PATH" or
# "value NAME=TEXT" a line. check exits 0 when the digest of that content equals STAMP.stamp and every
# output exists, 1 when the stage must run, and 2 when the inputs cannot be read.
set -euo pipefail

action=${1:-}
stamp=${2:-}
stage=$(basename "$stamp")
if [ $# -ne 2 ] || [ -z "$stamp" ]; then
    echo "usage: $0 check|commit STAMP" >&2
    exit 2
fi

# Record the digest of a successful run
if [ "$action" = commit ]; then
    if [ ! -s "$stamp.pending" ]; then
        echo "stage $stage: no pending digest to commit" >&2
        exit 2
    fi
    mv "$stamp.pending" "$stamp.stamp"
    echo "stage $stage: stamp written"
    exit 0
fi
if [ "$action" != check ]; then
    echo "usage: $0 check|commit STAMP" >&2
    exit 2
fi

# Read the manifest
if [ ! -r "$stamp.manifest" ]; then
    echo "stage $stage: cannot read $stamp.manifest" >&2
    exit 2
fi
inputs=()
outputs=()
values=()
while IFS= read -r line; do
    line=${line#"${line%%[![:space:]]*}"}
    case $line in
        "input "*) inputs+=("${line#input }") ;;
        "output "*) outputs+=("${line#output }") ;;
        "value "*) values+=("${line#value }") ;;
        "") ;;
        *) echo "stage $stage: bad manifest line: $line" >&2; exit 2 ;;
    esac
done < "$stamp.manifest"

# Add every file that a Tcl or SDC input sources, by literal path or beside itself, and every file in a
# folder input. A hook change then reaches the stage through its helpers too.
relative_source='^[[:space:]]*source[[:space:]]+\[file join \[file dirname \[info script\]\] ([^] ]+)\]'
absolute_source='^[[:space:]]*source[[:space:]]+(/[^[:space:];]+)'
declare -A seen
files=()
queue=("${inputs[@]}")
while [ ${#queue[@]} -gt 0 ]; do
    path=${queue[0]}
    queue=("${queue[@]:1}")
    [ -n "${seen[$path]:-}" ] && continue
    seen[$path]=1
    if [ -d "$path" ]; then
        while IFS= read -r -d '' member; do
            queue+=("$member")
        done < <(find "$path" -type f -print0 | sort -z)
        continue
    fi
    if [ ! -f "$path" ] || [ ! -r "$path" ]; then
        echo "stage $stage: cannot read input $path" >&2
        exit 2
    fi
    files+=("$path")
    case $path in
        *.tcl|*.sdc)
            while IFS= read -r text; do
                if [[ $text =~ $relative_source ]]; then
                    queue+=("$(dirname "$path")/${BASH_REMATCH[1]}")
                elif [[ $text =~ $absolute_source ]]; then
                    queue+=("${BASH_REMATCH[1]}")
                fi
            done < "$path"
            ;;
    esac
done

# Digest the settings and the content of every input
{
    for value in "${values[@]}"; do
        printf 'value %s\n' "$value"
    done
    if [ ${#files[@]} -gt 0 ]; then
        sha256sum -- "${files[@]}" | sed 's/^\([0-9a-f]*\)  /input \1 /'
    fi
} > "$stamp.pending"

# Keep the stage when nothing changed and its results are all there
missing=()
for path in "${outputs[@]}"; do
    [ -e "$path" ] || missing+=("$path")
done
if [ -f "$stamp.stamp" ] && cmp -s "$stamp.stamp" "$stamp.pending" && [ ${#missing[@]} -eq 0 ]; then
    rm -f "$stamp.pending"
    echo "stage $stage: kept, ${#files[@]} inputs and ${#values[@]} settings unchanged"
    exit 0
fi

# Name what changed
if [ ! -f "$stamp.stamp" ]; then
    reason="no stamp"
else
    changed=$({ diff <(sort "$stamp.stamp") <(sort "$stamp.pending") || true; } | sed -n 's/^[<>] //p' |
        sed -e 's/^value \([^=]*\)=.*/\1/' -e 's/^input [0-9a-f]* //' | sort -u)
    count=$(printf '%s\n' "$changed" | grep -c . || true)
    reason="changed: $(printf '%s\n' "$changed" | head -n 6 | paste -sd ' ')"
    [ "$count" -gt 6 ] && reason="$reason and $((count - 6)) more"
fi
[ -f "$stamp.stamp" ] && [ ${#missing[@]} -gt 0 ] && reason="$reason; missing ${missing[*]}"
echo "stage $stage: redo, $reason"

# Drop the old stamp, so that a failed run is never taken for the last good one. A dry run keeps it.
[ -z "${STAGE_STAMP_DRY_RUN:-}" ] && rm -f "$stamp.stamp"
exit 1
