#!/usr/bin/env python3
import os
import re

import klayout.db as db

from unit_picture import MACRO_FRAME, TEXT_COLOUR, DIE_FRAME, Picture, environment, fail, read_lef_macros

# Nine classes of track use, from ColorBrewer's YlOrRd ramp; the last class is open.
USAGE_COLOURS = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c", "#fc4e2a", "#e31a1c", "#bd0026",
                 "#800026"]
USAGE_STEP = 0.1
COLUMNS = 2


def read_lef_layers(paths):
    """Routing layers in stack order, with direction and minimum width."""
    layers = []
    name = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "LAYER" and len(words) == 2:
                    name = words[1]
                    layer = {"name": name, "routing": False, "direction": None, "width": None}
                    layers.append(layer)
                elif name is None:
                    continue
                elif words[0] == "END" and words[1:] == [name]:
                    name = None
                elif words[:3] == ["TYPE", "ROUTING", ";"]:
                    layer["routing"] = True
                elif words[0] == "DIRECTION" and layer["direction"] is None:
                    layer["direction"] = words[1]
                elif re.fullmatch(r"WIDTH [\d.]+ ;", " ".join(words)) and layer["width"] is None:
                    layer["width"] = float(words[1])
    return {layer["name"]: layer for layer in layers if layer["routing"]}


def read_def_header(path):
    """Units, die box and tracks per um of each layer and axis, from the lines ahead of COMPONENTS."""
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    units = die = None
    steps = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    fail(f"only a rectangular DIEAREA is drawn: {line.strip()}")
                die = db.Box(*numbers)
            elif words[0] == "TRACKS":
                pattern = r"TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+) ;"
                track = re.match(pattern, " ".join(words))
                if track is None:
                    fail(f"unparsed line: {line.strip()}")
                # Statements repeated with the same start and step, one for each mask, count once.
                axis, start, step, names = track.groups()
                for name in names.split():
                    steps.setdefault((name, axis), set()).add((int(start), int(step)))
    if units is None or die is None:
        fail("DEF has no UNITS or DIEAREA")
    tracks = {key: sum(units / step for _, step in patterns) for key, patterns in steps.items()}
    return units, die, tracks


def read_routing(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    for option in ("produce_cell_outlines", "produce_placement_blockages", "produce_regions", "produce_pins",
                   "produce_via_geometry", "produce_special_routing", "produce_obstructions",
                   "produce_blockages", "produce_labels", "produce_lef_pins"):
        setattr(config, option, False)
    config.produce_routing = True
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def main():
    lefs = environment("PICTURE_LEFS").split()
    def_path = environment("PICTURE_DEF")
    png = environment("PICTURE_PNG")
    width_px = int(environment("PICTURE_WIDTH", "2400"))
    bin_um = float(environment("PICTURE_BIN_UM", "1"))

    macros = read_lef_macros(lefs)
    stack = read_lef_layers(lefs)
    units, die, tracks = read_def_header(def_path)
    layout = read_routing(def_path, lefs)
    if round(1.0 / layout.dbu) != units:
        fail(f"DEF units {units} differ from the reader's {1.0 / layout.dbu:g}")
    top = layout.top_cell()

    wire_layers = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not top.shapes(index).is_empty():
            if name not in stack:
                fail(f"wires on {name}, which is no routing layer of the LEF")
            wire_layers[name] = index
    if not wire_layers:
        fail("DEF has no routed wires")
    names = [name for name in stack if name in wire_layers]

    blocks = []
    for instance in top.each_inst():
        macro = macros.get(instance.cell.name)
        if macro and macro["class"].startswith("BLOCK"):
            width, height = macro["size"]
            blocks.append(instance.trans * db.Box(0, 0, round(width * units), round(height * units)))

    # Panels, one per layer
    picture = Picture(units)
    for level, colour in enumerate(USAGE_COLOURS):
        picture.layer(level, colour)
    picture.layer("macro", MACRO_FRAME, MACRO_FRAME, 1, 1)
    picture.layer("die", DIE_FRAME, DIE_FRAME, 1, 1)
    picture.layer("text", TEXT_COLOUR)

    frame_width_um = COLUMNS * die.width() / units * 1.03
    text_um = (9 + width_px / 200) * frame_width_um / width_px
    text = round(text_um * units)
    gap_x = round(die.width() * 0.03)
    gap_y = round(text * 3.2)
    pixel = round(bin_um * units)
    count_x = -(-die.width() // pixel)
    count_y = -(-die.height() // pixel)
    summary = []
    for position, name in enumerate(names):
        layer = stack[name]
        axis = "Y" if layer["direction"] == "HORIZONTAL" else "X"
        per_um = tracks.get((name, axis))
        if not per_um or layer["width"] is None:
            fail(f"{name} has no tracks across its direction or no width")
        column, row = position % COLUMNS, position // COLUMNS
        offset = db.Vector(column * (die.width() + gap_x) - die.left, -row * (die.height() + gap_y) - die.bottom)

        # Use is the wire area against that of every track at minimum width, so tracks under the power
        # straps count as free.
        wires = db.Region(top.shapes(wire_layers[name]))
        wires.merge()
        areas = wires.rasterize(die.p1, db.Vector(pixel, pixel), count_x, count_y)
        capacity = bin_um * bin_um * per_um * layer["width"]
        peak = 0.0
        for row_index, row_areas in enumerate(areas):
            for column_index, area in enumerate(row_areas):
                if area <= 0:
                    continue
                usage = area / units / units / capacity
                peak = max(peak, usage)
                level = min(int(usage / USAGE_STEP), len(USAGE_COLOURS) - 1)
                corner = die.p1 + db.Vector(column_index * pixel, row_index * pixel)
                picture.box(level, (db.Box(corner, corner + db.Vector(pixel, pixel)) & die).moved(offset))

        length_mm = wires.area() / units / units / layer["width"] / 1000
        average = length_mm * 1000 / (die.width() / units * die.height() / units * per_um)
        for block in blocks:
            picture.box("macro", block.moved(offset))
        picture.box("die", die.moved(offset))
        title = f"{name} {layer['direction'].lower()}: {length_mm:.0f} mm of wire, {average:.0%} of its tracks, " \
                f"peak bin {peak:.0%}"
        picture.text("text", title, die.left + offset.x, die.top + offset.y + round(text * 0.6), text_um)
        summary.append(f"{name} {length_mm:.1f} mm, average {average:.1%}, peak {peak:.1%}")

    # Ramp legend below the panels
    rows = -(-len(names) // COLUMNS)
    y = -(rows - 1) * (die.height() + gap_y) - round(text * 2.4)
    heading = f"tracks used in each {bin_um:g} um bin"
    picture.text("text", heading, 0, y, text_um)
    x = picture.text_width(heading, text_um) + text
    swatch = text * 4
    for level in range(len(USAGE_COLOURS)):
        low = round(level * USAGE_STEP * 100)
        label = f"{low}-{low + round(USAGE_STEP * 100)}%" if level < len(USAGE_COLOURS) - 1 else f"{low}%+"
        picture.box(level, db.Box(x + level * swatch, y, x + (level + 1) * swatch - text // 4, y + text))
        label_x = x + level * swatch + (swatch - text // 4 - picture.text_width(label, text_um * 0.7)) // 2
        picture.text("text", label, label_x, y - round(text * 1.1), text_um * 0.7)

    right = (COLUMNS - 1) * (die.width() + gap_x) + die.width()
    frame = db.Box(-gap_x // 2, y - round(text * 1.8), right + gap_x // 2, die.height() + round(text * 2.2))
    comment = f"Drawn by scripts/routing_picture.py from {os.path.basename(def_path)}"
    height_px = picture.save(png, width_px, frame, comment)
    print(f"routing picture: {png}, {width_px} x {height_px} px")
    for line in summary:
        print("  " + line)


if __name__ == "__main__":
    main()
