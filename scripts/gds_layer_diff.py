#!/usr/bin/env python3
"""GDS layer difference

Prints, for each GDS layer of two layouts of one top cell, the area of their XOR, so that you can see which
masks a change touched. Exits 1 if a layer in HELD differs, 2 on a file that cannot be read.

Usage: gds_layer_diff.py FIRST.gds SECOND.gds [HELD_LAYER ...]
"""

import sys
import klayout.db as db

NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon", (67, 20): "li1", (67, 44): "mcon",
    (68, 20): "met1", (68, 44): "via", (69, 20): "met2", (69, 44): "via2", (70, 20): "met3", (70, 44): "via3",
    (71, 20): "met4", (71, 44): "via4", (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc",
}


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    layouts = []
    for path in sys.argv[1:3]:
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds layer diff: FAIL cannot read {path}: {error}")
            return 2
        layouts.append(layout)
    held = set(sys.argv[3:])
    tops = [layout.top_cell() for layout in layouts]
    if tops[0].name != tops[1].name:
        print(f"gds layer diff: FAIL top cells differ ({tops[0].name}, {tops[1].name})")
        return 2

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    status = 0
    for key in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(key[0], key[1])
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        area = difference.area() / 1e6 * layouts[0].dbu * layouts[0].dbu * 1e6
        name = NAMES.get(key, f"{key[0]}/{key[1]}")
        changed = not difference.is_empty()
        print(f"gds layer diff: {name:8s} {key[0]:3d}/{key[1]:<3d} {'changed' if changed else 'same':8s} {area:12.3f} um2")
        if changed and name in held:
            print(f"gds layer diff: FAIL held layer {name} changed")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
