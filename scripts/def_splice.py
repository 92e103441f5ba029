#!/usr/bin/env python3
"""Splice nets between DEF files"""

import re
import sys


def net_entries(text):
    """Return (head, {name: entry}, order, tail) of a DEF's NETS section."""
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    entries = {}
    order = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        if not chunk.strip():
            continue
        name = chunk.split()[1]
        entries[name] = chunk
        order.append(name)
    return text[:start.end()], entries, order, text[end + 1:]


def main():
    # Write OUT as TARGET with the NETS entries of the nets listed in NAMES taken from SOURCE.
    if len(sys.argv) != 5:
        sys.exit("usage: def_splice.py TARGET SOURCE NAMES OUT")
    target, source, names, out = sys.argv[1:5]
    head, target_entries, order, tail = net_entries(open(target).read())
    _, source_entries, _, _ = net_entries(open(source).read())
    wanted = [line.strip() for line in open(names) if line.strip()]
    status = 0
    for name in wanted:
        key = name
        if key not in target_entries:
            escaped = re.sub(r"([\[\]])", r"\\\1", name)
            key = escaped if escaped in target_entries else None
        if key is None or key not in source_entries:
            print(f"def splice: FAIL net {name} is missing from {'the target' if key is None else 'the source'}")
            status = 1
            continue
        target_entries[key] = source_entries[key]
    if status:
        return status
    with open(out, "w") as handle:
        handle.write(head)
        for name in order:
            handle.write(target_entries[name])
        handle.write(tail)
    print(f"def splice: {len(wanted)} nets from {source} into {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
