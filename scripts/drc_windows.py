#!/usr/bin/env python3
"""Which windows of the die each sign-off DRC run read, and their union.

Sign-off cuts the die into a grid of about 10 um windows and checks a drawn share of them, one GDS clip per
window (drc/windowN.gds). A clip keeps the die's outline, so its place is the centre of its smallest layer
box. Exit 2 when a folder holds no clip or a clip can't be read.
"""
import glob
import math
import os
import sys

import klayout.db as db

OUTLINE = (235, 0)


def window_of(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes.append(box)
    if not boxes:
        raise ValueError(f"{path}: no shapes")
    box = min(boxes, key=lambda item: item.area())
    centre = box.center()
    return int(centre.x // pitch_x), int(centre.y // pitch_y)


def main():
    if len(sys.argv) < 4:
        print("usage: drc_windows.py DIE_WIDTH_UM DIE_HEIGHT_UM DRC_FOLDER...", file=sys.stderr)
        return 2
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / 10), math.ceil(height / 10)
    pitch_x, pitch_y = width / columns, height / rows
    union = set()
    for folder in sys.argv[3:]:
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            print(f"drc windows: no clip in {folder}", file=sys.stderr)
            return 2
        try:
            windows = {window_of(clip, pitch_x, pitch_y) for clip in clips}
        except (OSError, RuntimeError, ValueError) as error:
            print(f"drc windows: {error}", file=sys.stderr)
            return 2
        union |= windows
        print(f"drc windows: {folder}: {len(windows)} of {columns * rows}")
    share = 100.0 * len(union) / (columns * rows)
    print(f"drc windows: together {len(union)} of {columns * rows} ({share:.0f}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
