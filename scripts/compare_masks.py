#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db


class InputError(Exception):
    pass


# LAYER NAMES
# The kit's layer properties name each source as "19 / 0 M1 drawing"; the numbers are dropped.
def layer_names(technology):
    try:
        tree = ElementTree.parse(technology)
        properties = tree.findtext("layer-properties_file")
        path = os.path.join(os.path.dirname(technology), properties or "")
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"layer names: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)@", entry.findtext("source") or "")
        if not source:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        raise InputError(f"layer names: none in {path}")
    return names


def read_stream(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {str(error).splitlines()[0]}")
    if top:
        cell = layout.cell(top)
        if cell is None:
            raise InputError(f"{path}: no cell {top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path}: {len(tops)} top cells, name one with --top")
        cell = tops[0]
    return layout, cell


def flat_texts(layout, cell, layer, scale):
    texts = Counter()
    iterator = cell.begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, round(text.x * scale), round(text.y * scale))] += 1
        iterator.next()
    return texts


class Areas(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def covers(spec, key, name):
    return spec in (f"{key[0]}/{key[1]}", name) or (name.split() or [""])[0] == spec


def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer XOR of two GDS streams.")
    parser.add_argument("gds_a", metavar="GDS_A")
    parser.add_argument("gds_b", metavar="GDS_B")
    parser.add_argument("--top", help="top cell of both streams")
    parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                             "platforms", "asap7", "KLayout", "asap7.lyt"))
    parser.add_argument("--unchanged", nargs="*", default=[], help="layers that must not change (M1, 19/0)")
    parser.add_argument("--aim", nargs="*", default=[], help="layers reported as kept or not, without failing")
    parser.add_argument("--expect", metavar="FILE", help="layers that must change, one a line, and no others")
    parser.add_argument("--list", default="changed_masks.txt", help="changed layers are written here")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="um")
    args = parser.parse_args()

    start = time.time()
    try:
        names = layer_names(args.technology)
        expected = None
        if args.expect:
            with open(args.expect) as stream:
                expected = [line.split("#")[0].strip() for line in stream]
            expected = [spec for spec in expected if spec]
        layout_a, top_a = read_stream(args.gds_a, args.top)
        layout_b, top_b = read_stream(args.gds_b, args.top)
    except (OSError, InputError) as error:
        print(f"masks: FAIL {error}", file=sys.stderr)
        return 1

    # XOR BY LAYER
    # One pass over the tiles for every layer. Each tile's XOR is clipped to the tile, so the areas add up; a
    # layout within one tile has no tile box.
    keys = sorted({(info.layer, info.datatype) for layout in (layout_a, layout_b)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    processor = db.TilingProcessor()
    processor.dbu = layout_a.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    scale_b = db.ICplxTrans(layout_b.dbu / layout_a.dbu)
    receivers = []
    script = []
    for number, key in enumerate(keys):
        layer_a = layout_a.find_layer(*key)
        layer_b = layout_b.find_layer(*key)
        layer_a = layer_a if layer_a is not None else layout_a.layer(*key)
        layer_b = layer_b if layer_b is not None else layout_b.layer(*key)
        processor.input(f"a{number}", top_a.begin_shapes_rec(layer_a))
        processor.input(f"b{number}", top_b.begin_shapes_rec(layer_b), scale_b)
        receivers.append(Areas())
        processor.output(f"o{number}", receivers[-1])
        difference = f"a{number} ^ b{number}"
        script.append(f"_output(o{number}, (_tile ? ({difference}) & _tile : {difference}).area);")
    processor.queue(" ".join(script))
    try:
        processor.execute("layer XOR")
    except RuntimeError as error:
        print(f"masks: FAIL {str(error).splitlines()[0]}", file=sys.stderr)
        return 1

    # TEXTS
    rows = []
    for number, key in enumerate(keys):
        area = receivers[number].total * layout_a.dbu ** 2
        texts_a = flat_texts(layout_a, top_a, layout_a.find_layer(*key), 1.0)
        texts_b = flat_texts(layout_b, top_b, layout_b.find_layer(*key), layout_b.dbu / layout_a.dbu)
        text_changes = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
        changed = receivers[number].total != 0
        rows.append((key, names.get(key, ""), changed, area, text_changes))

    # REPORT
    print(f"masks: A {args.gds_a}, B {args.gds_b}, top {top_a.name}, {len(keys)} layers")
    print(f"{'layer':>7}  {'name':<20}  {'status':<7}  {'XOR um2':>12}  text changes")
    for key, name, changed, area, text_changes in rows:
        print(f"{key[0]:>4}/{key[1]:<3}  {name or '(not in the kit)':<20}  {'changed' if changed else 'same':<7}  "
              f"{area:>12.4f}  {text_changes if text_changes else ''}")
    changed_rows = [row for row in rows if row[2]]
    with open(args.list, "w") as stream:
        stream.writelines(f"{key[0]}/{key[1]}\t{name}\t{area:.4f}\t{text_changes}\n"
                          for key, name, changed, area, text_changes in changed_rows)
    print(f"masks: {len(changed_rows)} of {len(rows)} layers changed: "
          f"{', '.join(name or f'{key[0]}/{key[1]}' for key, name, *rest in changed_rows) or 'none'}")
    labelled = [row[1] or f"{row[0][0]}/{row[0][1]}" for row in rows if row[4]]
    if labelled:
        print(f"masks: texts moved, added or removed on {', '.join(labelled)} (not counted as a change)")

    failures = []
    for spec in args.unchanged:
        hit = [row for row in changed_rows if covers(spec, row[0], row[1])]
        if hit:
            failures.append(f"{spec} must not change: {', '.join(row[1] or f'{row[0][0]}/{row[0][1]}' for row in hit)}")
        elif not any(covers(spec, row[0], row[1]) for row in rows):
            print(f"masks: note, {spec} is in neither stream")
    for spec in args.aim:
        hit = [row for row in changed_rows if covers(spec, row[0], row[1])]
        print(f"masks: aim {spec} {'missed, changed' if hit else 'kept'}")
    if expected is not None:
        for row in changed_rows:
            if not any(covers(spec, row[0], row[1]) for spec in expected):
                failures.append(f"{row[1] or row[0]} changed and is not expected")
        for spec in expected:
            if not any(covers(spec, row[0], row[1]) for row in changed_rows):
                failures.append(f"{spec} expected to change, and is the same")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"masks: {'FAIL' if failures else 'done'} in {time.time() - start:.0f} s, changed list in {args.list}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
