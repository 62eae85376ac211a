#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Copy a GDS stream with one top-cell shape of one layer moved.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--layer", default="70/0")
    parser.add_argument("--offset", type=float, default=0.144, help="move in x, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]
    number, datatype = (int(value) for value in args.layer.split("/"))
    layer = layout.find_layer(number, datatype)
    shapes = [shape for shape in top.shapes(layer).each() if shape.is_box() or shape.is_path() or shape.is_polygon()] \
        if layer is not None else []
    if not shapes:
        print(f"move_shape: no shape on {args.layer} in {top.name}", file=sys.stderr)
        return 1
    shapes[0].transform(db.DTrans(args.offset, 0.0))
    layout.write(args.target)
    print(f"{args.layer} {shapes[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
