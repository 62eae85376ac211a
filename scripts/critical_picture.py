#!/usr/bin/env python3
import os

import klayout.db as db

from eco_picture import faint, outline, readable, shown_path
from unit_picture import (CLOCK_TREE, DIE_FRAME, MACRO_FILL, MACRO_FRAME, PIN_MARK_UM, PIN_MARK_MIN_UM, TAP_COLOUR,
                          TEXT_COLOUR, UNATTRIBUTED, UNITS, Picture, attribute_units, core_from_rows, draw_legend,
                          draw_scale, environment, fail, is_logic, read_def, read_lef_macros)

# SLACK BANDS
# One colour for each band of PICTURE_BANDS_PS, most critical first, and one for the rest of the cones. Marks
# of FRAMED_PX or more get a darker frame, so that they stay apart where they crowd; smaller ones would show
# little but their frame.
BAND_COLOURS = [("#c0101a", "#5a0008"), ("#f26a00", "#6e2c00"), ("#e8c200", "#6a5600")]
REST_COLOUR = ("#2a7f9e", "#0c3442")
UNIT_SHARE = 0.8
PIN_COLOUR = "#b4b4b4"
CORE_COLOUR = "#c8c8c8"
TITLE_SCALE = 1.25

# A cell is some 0.3 x 0.27 um, two pixels at 2400 px on this block, so every mark gets at least this many pixels
# around its centre. The two most critical bands hold few cells, so their marks are larger.
MARK_BASE_PX = 2
MARK_PX_PER_WIDTH = 1 / 600
EMPHASIS_PX = 4
EMPHASIZED_BANDS = 2
FRAMED_PX = 6


# CELL LIST
def read_cells(path):
    """Header fields and (instance, master, slack) rows of the list that scripts/critical_cells.tcl writes."""
    header = {}
    rows = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    columns = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            key, colon, value = line[2:].partition(": ")
            if not colon:
                fail(f"{path}:{number}: unparsed heading {line}")
            header[key] = value
            continue
        fields = line.split("\t")
        if columns is None:
            columns = fields
            if columns[:3] != ["instance", "master", "slack_ps"]:
                fail(f"{path}:{number}: no column heading")
            continue
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields where {len(columns)} were expected")
        try:
            slack = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: slack {fields[2]} is no number")
        rows.append((fields[0], fields[1], slack))
    for key in ("paths", "database", "parasitics"):
        if key not in header:
            fail(f"{path} names no {key}")
    if not rows:
        fail(f"{path} lists no instance")
    return header, rows


def plain(name):
    return name.replace("\\", "")


def wrap(picture, text, width, height_um):
    """Lines of the text, broken at spaces, that fit the width."""
    lines = []
    for word in text.split(" "):
        if lines and picture.text_width(lines[-1] + " " + word, height_um) <= width:
            lines[-1] += " " + word
        else:
            lines.append(word)
    return lines


def band_of(slack, bands):
    for index, limit in enumerate(bands):
        if slack < limit:
            return index
    return len(bands)


# DRAWING
def main():
    lefs = environment("PICTURE_LEFS").split()
    def_path = readable(environment("PICTURE_DEF"), "DEF")
    cells_path = readable(environment("PICTURE_CELLS"), "critical cell list")
    png = environment("PICTURE_PNG")
    label = environment("PICTURE_LABEL", "the layout")
    requested = environment("PICTURE_WIDTH", "2400")
    if not requested.isdigit() or int(requested) < 200:
        fail(f"PICTURE_WIDTH {requested} is no width in pixels of 200 or more")
    width_px = int(requested)
    try:
        bands = sorted(float(word) for word in environment("PICTURE_BANDS_PS", "20 50 100").split())
    except ValueError:
        fail("PICTURE_BANDS_PS must be slack limits in ps")
    if len(bands) > len(BAND_COLOURS):
        fail(f"PICTURE_BANDS_PS has {len(bands)} limits, and only {len(BAND_COLOURS)} colours are set")
    for path in lefs:
        readable(path, "LEF file")
    if not os.path.isdir(os.path.dirname(os.path.abspath(png))):
        fail(f"no folder for {png}")

    # The list must come from the database of the DEF drawn: same folder and stage, same cells.
    header, critical = read_cells(cells_path)
    database = header["database"]
    if os.path.splitext(os.path.realpath(database))[0] != os.path.splitext(os.path.realpath(def_path))[0]:
        fail(f"{cells_path} was timed on {database}, not on the layout of {def_path}")
    macros = read_lef_macros(lefs)
    design = read_def(def_path, macros)
    components = {plain(name): name for name in design["components"]}
    band_at = {}
    for name, master, slack in critical:
        found = components.get(plain(name))
        if found is None:
            fail(f"{name} of {cells_path} is not in {def_path}")
        if design["components"][found][0] != master:
            fail(f"{name} is {master} in {cells_path} and {design['components'][found][0]} in {def_path}")
        band_at[found] = (band_of(slack, bands), slack)
    unit_of = attribute_units(design, macros)

    units = design["units"]
    die = design["die"]
    margin = round((PIN_MARK_UM + 2) * units)
    left, right = die.left - margin, die.right + margin
    unit_per_px = (right - left) / width_px
    text_um = (9 + width_px / 200) * (right - left) / units / width_px

    # Drawing order, from the bottom
    picture = Picture(units)
    picture.layer("tap", faint(TAP_COLOUR, 0.5))
    for key, _, _, colour in UNITS:
        picture.layer(key, faint(colour, UNIT_SHARE))
    for key, _, colour in (UNATTRIBUTED, CLOCK_TREE):
        picture.layer(key, faint(colour, UNIT_SHARE))
    picture.layer("macro", MACRO_FILL, MACRO_FRAME, 0, 2)
    picture.layer("macro_text", MACRO_FRAME)
    picture.layer("pin", PIN_COLOUR)
    styles = BAND_COLOURS[:len(bands)] + [REST_COLOUR]
    mark_px = [MARK_BASE_PX + width_px * MARK_PX_PER_WIDTH + (EMPHASIS_PX if index < EMPHASIZED_BANDS else 0)
               for index in range(len(styles))]
    for index in reversed(range(len(styles))):
        fill, frame = styles[index]
        picture.layer(f"band{index}", fill, frame if mark_px[index] >= FRAMED_PX else fill, 0, 1)
    picture.layer("core", CORE_COLOUR, CORE_COLOUR, 1, 1)
    picture.layer("die", DIE_FRAME, DIE_FRAME, 1, 2)
    picture.layer("text", TEXT_COLOUR)

    # Cells and macros
    counts = {}
    marks = []
    for name, place in design["components"].items():
        model = place[0]
        box = outline(place, macros, units)
        kind = macros[model]["class"]
        if name in band_at:
            marks.append((*band_at[name], box, kind.startswith("BLOCK")))
        if kind.startswith("BLOCK"):
            picture.box("macro", box)
            text = name.split(".")[-2] if name.count(".") > 1 else name
            text = text.removeprefix("u_")
            macro_text_um = min(0.45 * box.width() / units, 3.0)
            text_width = picture.text_width(text, macro_text_um)
            if text_width < box.height() * 0.8:
                picture.text("macro_text", text, box.center().x + round(macro_text_um * units / 2),
                             box.center().y - text_width // 2, macro_text_um, rotate=True)
            counts["macro"] = counts.get("macro", 0) + 1
        elif is_logic(kind):
            if name not in band_at:
                picture.box(unit_of[name], box)
                counts[unit_of[name]] = counts.get(unit_of[name], 0) + 1
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            picture.box("tap", box)
            counts["tap"] = counts.get("tap", 0) + 1
        elif kind != "CORE SPACER":
            fail(f"component {name} is of {model}, whose class {kind or 'none'} is not drawn")

    # Critical marks, the most critical last. A register file on a path keeps its fill and gets a frame.
    band_counts = {}
    for index, _, box, is_macro in sorted(marks, key=lambda mark: -mark[1]):
        band_counts[index] = band_counts.get(index, 0) + 1
        key = f"band{index}"
        size = round(mark_px[index] * unit_per_px)
        if is_macro:
            frame = db.Region(box.enlarged(size // 2)) - db.Region(box.enlarged(-(size // 2)))
            picture.region(key, frame)
            continue
        half_width = max(box.width(), size) // 2
        half_height = max(box.height(), size) // 2
        centre = box.center()
        picture.box(key, db.Box(centre.x - half_width, centre.y - half_height,
                                centre.x + half_width, centre.y + half_height))

    # Core and die outlines, pins
    if design["rows"]:
        picture.box("core", core_from_rows(design["rows"]))
    picture.box("die", die)
    depth = round(PIN_MARK_UM * units)
    thinnest = round(PIN_MARK_MIN_UM * units)
    for pin in design["pins"]:
        if pin["box"] is None:
            continue
        shape = pin["box"]
        centre = shape.center()
        distances = {"south": centre.y - die.bottom, "north": die.top - centre.y,
                     "west": centre.x - die.left, "east": die.right - centre.x}
        edge = min(distances, key=distances.get)
        if edge in ("south", "north"):
            half = max(shape.width(), thinnest) // 2
            inner = die.bottom if edge == "south" else die.top
            outer = inner - depth if edge == "south" else inner + depth
            mark = db.Box(centre.x - half, min(inner, outer), centre.x + half, max(inner, outer))
        else:
            half = max(shape.height(), thinnest) // 2
            inner = die.left if edge == "west" else die.right
            outer = inner - depth if edge == "west" else inner + depth
            mark = db.Box(min(inner, outer), centre.y - half, max(inner, outer), centre.y + half)
        picture.box("pin", mark)
        counts["pin"] = counts.get("pin", 0) + 1

    # Title above the die
    worst = min(slack for _, _, slack in critical)
    inner_left, inner_right = left + margin // 2, right - margin // 2
    title_um = text_um * TITLE_SCALE
    title_lines = []
    for text in (f"Critical cones of {label}, worst slack {worst:.1f} ps", header["paths"]):
        title_lines += wrap(picture, text[0].upper() + text[1:], inner_right - inner_left, title_um)
    title_step = round(title_um * 1.6 * units)
    for number, line in enumerate(reversed(title_lines)):
        picture.text("text", line, inner_left, die.top + margin + number * title_step, title_um)

    # Legend and scale
    least_critical = max(slack for _, _, slack in critical)
    limits = [f"under {limit:g} ps" for limit in bands] + [f"{bands[-1]:g} to {least_critical:.0f} ps"]
    band_entries = [(f"band{index}", f"{limit} {band_counts.get(index, 0)}") for index, limit in enumerate(limits)]
    unit_entries = [(key, name) for key, _, name, _ in UNITS if counts.get(key)]
    unit_entries += [(key, name) for key, name, _ in (CLOCK_TREE, UNATTRIBUTED) if counts.get(key)]
    unit_entries.append(("macro", f"register files {counts.get('macro', 0)}"))
    if counts.get("pin"):
        unit_entries.append(("pin", "pins"))
    rows = [("cells on the paths, by worst slack", band_entries), ("other cells by unit", unit_entries)]
    top = die.bottom - margin - round(text_um * 0.8 * units)
    lines = draw_legend(picture, rows, inner_left, top, inner_right, text_um)
    step = round(text_um * 1.9 * units)
    baseline = min(y for y, _ in lines)
    inputs = [f"layout {shown_path(def_path)}, timed on its database {os.path.basename(database)}",
              f"parasitics {shown_path(header['parasitics'])}"]
    if "constraints" in header:
        inputs.append(f"constraints {shown_path(header['constraints'])}")
    for text in inputs:
        for line in wrap(picture, text, inner_right - inner_left, text_um):
            baseline -= step
            picture.text("text", line, inner_left, baseline, text_um)
            lines.append((baseline, inner_left + picture.text_width(line, text_um)))
    baseline = draw_scale(picture, die, lines, inner_right, text_um)

    frame = db.Box(left, baseline - margin // 2, right,
                   die.top + margin + (len(title_lines) - 1) * title_step + round(title_um * 1.8 * units))
    comment = (f"Drawn by scripts/critical_picture.py from {shown_path(def_path)} and {shown_path(cells_path)}, "
               f"timed with {shown_path(header['parasitics'])}")
    height_px = picture.save(png, width_px, frame, comment)

    print(f"critical picture: {png}, {width_px} x {height_px} px")
    print(comment)
    print("cells on the paths: " + ", ".join(f"{limit} {band_counts.get(index, 0)}"
                                             for index, limit in enumerate(limits)))


if __name__ == "__main__":
    main()
