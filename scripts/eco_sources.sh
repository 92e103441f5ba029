#!/usr/bin/env bash
# Sources of the final revision and the 125 MHz grade
#
# Usage: scripts/eco_sources.sh SRC_DIR NAME PATCH...
# Copies the base sources into SRC_DIR, applies the patches in order, and writes the design description
# NAME.json, whose paths count from the repository root, and a make fragment with the RTL files.
set -euo pipefail

src="$1"
name="$2"
shift 2

rm -rf "$src"
mkdir -p "$src"
cp -r rtl tb model tests design.json "$src/"

for patch in "$@"; do
  echo "eco: applying $patch"
  patch -p1 --batch --forward --no-backup-if-mismatch -d "$src" < "$patch" \
    || { echo "eco: FAIL, $patch does not apply"; exit 1; }
done
if find "$src" -name '*.rej' | grep -q .; then
  echo "eco: FAIL, rejected hunks in $src"
  exit 1
fi

python3 - "$src" "$name" <<'PYTHON'
import json
import sys

src = sys.argv[1]
name = sys.argv[2]
design = json.load(open(f"{src}/design.json"))

def rooted(path):
    return f"{src}/{path}"

design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design.get("inc", [])]
if "model" in design:
    design["model"] = rooted(design["model"])
bench = design.get("bench")
if bench:
    bench["files"] = [rooted(path) for path in bench["files"]]
    bench["inc"] = [rooted(path) for path in bench.get("inc", [])]
    bench["data"] = [rooted(path) for path in bench.get("data", [])]
json.dump(design, open(f"{src}/{name}.json", "w"), indent=2)

with open(f"{src}/sources.mk", "w") as fragment:
    fragment.write("# written by scripts/eco_sources.sh\n")
    fragment.write("RTL_FILES := " + " ".join(design["files"]) + "\n")
PYTHON
echo "eco: sources of $name in $src"
