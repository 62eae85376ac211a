#!/usr/bin/env python3
import os
import re
import zlib

import klayout.db as db

from unit_picture import (CLOCK_TREE, DIE_FRAME, MACRO_FILL, MACRO_FRAME, PIN_MARK_UM, TAP_COLOUR, TEXT_COLOUR,
                          UNATTRIBUTED, UNITS, Picture, attribute_units, core_from_rows, draw_legend, draw_scale,
                          environment, fail, is_logic, placed_box, read_def, read_def_statements, read_lef_macros)

# MARKS AND COLOURS
# A changed cell is some 0.3 x 0.5 um, two by four pixels at 2400 px on this block, so it gets a square mark of
# at least the given pixels around its centre. Moved cells are few and sit among new ones, so their mark is the
# largest and drawn last. A cell both moved and resized counts as moved.
CHANGES = [
    ("new", "new", "#e0201b", "#6e0b08", 7),
    ("resized", "resized", "#1d4fd8", "#0a2270", 7),
    ("moved", "moved", "#f0a000", "#6a4600", 10),
]
FAINT_SHARE = 0.78
WIRE_COLOUR = "#808080"
CORE_COLOUR = "#c8c8c8"
WIRE_PX = 1.0

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def readable(path, what):
    if not os.path.isfile(path):
        fail(f"no {what} {path}")
    if not os.access(path, os.R_OK):
        fail(f"{what} {path} is not readable")
    return path


def faint(colour, share=FAINT_SHARE):
    """The colour mixed with the given share of white."""
    channels = [int(colour[i:i + 2], 16) for i in (1, 3, 5)]
    return "#" + "".join(f"{round(value + (255 - value) * share):02x}" for value in channels)


def outline(place, macros, units):
    model, x, y, orientation = place
    width, height = macros[model]["size"]
    return placed_box(x, y, orientation, round(width * units), round(height * units))


def shown_path(path):
    relative = os.path.relpath(os.path.abspath(path), PROJECT_DIR)
    return path if relative.startswith("..") else relative


# CELL CHANGES
def logic_cells(design, macros):
    return {name: place for name, place in design["components"].items() if is_logic(macros[place[0]]["class"])}


def compare_cells(eco, frozen):
    """Change of every ECO cell that differs from the frozen one, and the frozen cells that are gone."""
    changes = {}
    for name, (model, x, y, orientation) in eco.items():
        before = frozen.get(name)
        if before is None:
            changes[name] = "new"
        elif before[1:] != (x, y, orientation):
            changes[name] = "moved"
        elif before[0] != model:
            changes[name] = "resized"
    removed = sorted(name for name in frozen if name not in eco)
    return changes, removed


# CHANGED WIRES
def net_wiring(path):
    """Routing text of every net, from its ROUTED keyword on."""
    wiring = {}
    for section, text in read_def_statements(path):
        if section != "NETS":
            continue
        start = text.find("+ ROUTED ")
        wiring[text.split()[1]] = text[start:].rstrip(" ;") if start >= 0 else ""
    if not wiring:
        fail(f"{path} has no nets")
    return wiring


TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")


def wire_paths(name, routing):
    """Centre lines of a net's wire segments as lists of points; vias and patches are left out."""
    paths = []
    for piece in re.split(r"\+ ROUTED |\bNEW ", routing):
        tokens = TOKEN.findall(piece)
        if not tokens:
            continue
        points = []
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token[1:-1].split()
                if len(values) not in (2, 3):
                    fail(f"net {name}: unparsed point {token}")
                last = points[-1] if points else None
                if last is None and "*" in values[:2]:
                    fail(f"net {name}: first point {token} refers to no earlier one")
                x = last.x if values[0] == "*" else int(values[0])
                y = last.y if values[1] == "*" else int(values[1])
                points.append(db.Point(x, y))
            elif token in ("RECT", "MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token == "TAPER":
                pass
            elif index == len(tokens) - 1 and points:
                break
            else:
                fail(f"net {name}: unparsed routing word {token}")
            index += 1
        if len(points) > 1:
            paths.append(points)
    return paths


# DRAWING
def main():
    lefs = environment("PICTURE_LEFS").split()
    eco_path = readable(environment("PICTURE_DEF"), "ECO DEF")
    frozen_path = readable(environment("PICTURE_FROZEN_DEF"), "frozen DEF")
    png = environment("PICTURE_PNG")
    requested = environment("PICTURE_WIDTH", "2400")
    if not requested.isdigit() or int(requested) < 200:
        fail(f"PICTURE_WIDTH {requested} is no width in pixels of 200 or more")
    width_px = int(requested)
    for path in lefs:
        readable(path, "LEF file")
    if not os.path.isdir(os.path.dirname(os.path.abspath(png))):
        fail(f"no folder for {png}")

    macros = read_lef_macros(lefs)
    design = read_def(eco_path, macros)
    frozen = read_def(frozen_path, macros)
    if (frozen["units"], frozen["die"]) != (design["units"], design["die"]):
        fail("the two DEFs differ in units or die area")
    eco_cells = logic_cells(design, macros)
    changes, removed = compare_cells(eco_cells, logic_cells(frozen, macros))
    unit_of = attribute_units(design, macros)

    frozen_wiring = {name: zlib.crc32(text.encode()) for name, text in net_wiring(frozen_path).items()}
    rewired = {name: text for name, text in net_wiring(eco_path).items()
                if frozen_wiring.get(name) != zlib.crc32(text.encode())}

    units = design["units"]
    die = design["die"]
    margin = round((PIN_MARK_UM + 2) * units)
    left, right = die.left - margin, die.right + margin
    unit_per_px = (right - left) / width_px

    # Drawing order, from the bottom
    picture = Picture(units)
    picture.layer("tap", faint(TAP_COLOUR, 0.5))
    for key, _, _, colour in UNITS:
        picture.layer(key, faint(colour))
    for key, _, colour in (UNATTRIBUTED, CLOCK_TREE):
        picture.layer(key, faint(colour))
    picture.layer("macro", MACRO_FILL, MACRO_FRAME, 0, 2)
    picture.layer("macro_text", MACRO_FRAME)
    picture.layer("wire", WIRE_COLOUR)
    for key, _, colour, frame, _ in CHANGES:
        picture.layer(key, colour, frame, 0, 1)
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
        if kind.startswith("BLOCK"):
            picture.box("macro", box)
            label = name.split(".")[-2] if name.count(".") > 1 else name
            label = label.removeprefix("u_")
            text_um = min(0.45 * box.width() / units, 3.0)
            label_width = picture.text_width(label, text_um)
            if label_width < box.height() * 0.8:
                picture.text("macro_text", label, box.center().x + round(text_um * units / 2),
                             box.center().y - label_width // 2, text_um, rotate=True)
            counts["macro"] = counts.get("macro", 0) + 1
        elif name in changes:
            marks.append((changes[name], box))
        elif name in eco_cells:
            picture.box(unit_of[name], box)
            counts["unchanged"] = counts.get("unchanged", 0) + 1
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            picture.box("tap", box)
        elif kind != "CORE SPACER":
            fail(f"component {name} is of {model}, whose class {kind or 'none'} is not drawn")

    # Changed wires
    wire_width = max(round(WIRE_PX * unit_per_px), 1)
    segments = 0
    for name, routing in rewired.items():
        for points in wire_paths(name, routing):
            picture.top.shapes(picture.layers["wire"]).insert(db.Path(points, wire_width))
            segments += len(points) - 1

    # Change marks
    least = {key: round(pixels * unit_per_px) for key, _, _, _, pixels in CHANGES}
    for key, box in marks:
        counts[key] = counts.get(key, 0) + 1
        half_width = max(box.width(), least[key]) // 2
        half_height = max(box.height(), least[key]) // 2
        centre = box.center()
        picture.box(key, db.Box(centre.x - half_width, centre.y - half_height,
                                centre.x + half_width, centre.y + half_height))

    # Lines from frozen places
    for name, key in changes.items():
        if key == "moved":
            before = outline(frozen["components"][name], macros, units).center()
            now = outline(design["components"][name], macros, units).center()
            picture.top.shapes(picture.layers[key]).insert(db.Path([before, now], 2 * wire_width))

    # Core and die outlines
    if design["rows"]:
        picture.box("core", core_from_rows(design["rows"]))
    picture.box("die", die)

    # Legend and scale
    text_um = (9 + width_px / 200) * (right - left) / units / width_px
    change_entries = [(key, f"{label} {counts.get(key, 0)}") for key, label, _, _, _ in CHANGES]
    change_entries.append(("wire", f"nets with changed wires {len(rewired)}"))
    drawn_units = set(unit_of[name] for name in eco_cells if name not in changes)
    kept_entries = [(key, label) for key, _, label, _ in UNITS if key in drawn_units]
    kept_entries += [(key, label) for key, label, _ in (CLOCK_TREE, UNATTRIBUTED) if key in drawn_units]
    kept_entries.append(("macro", f"register files {counts.get('macro', 0)}"))
    rows = [("ECO changes", change_entries), (f"unchanged {counts.get('unchanged', 0)}", kept_entries)]
    inner_left, inner_right = left + margin // 2, right - margin // 2
    top = die.bottom - margin - round(text_um * 0.8 * units)
    lines = draw_legend(picture, rows, inner_left, top, inner_right, text_um)
    step = round(text_um * 1.9 * units)
    baseline = min(y for y, _ in lines) - step
    note = f"removed {len(removed)} frozen cells, which the new cells replace in place"
    picture.text("text", note, inner_left, baseline, text_um)
    lines.append((baseline, inner_left + picture.text_width(note, text_um)))
    baseline = draw_scale(picture, die, lines, inner_right, text_um)

    frame = db.Box(left, baseline - margin // 2, right, die.top + margin)
    comment = (f"Drawn by scripts/eco_picture.py from {shown_path(eco_path)} against the frozen "
               f"{shown_path(frozen_path)}")
    height_px = picture.save(png, width_px, frame, comment)

    print(f"eco picture: {png}, {width_px} x {height_px} px")
    print(comment)
    print(f"frozen cells {len(eco_cells) - counts.get('new', 0) + len(removed)}, unchanged "
          f"{counts.get('unchanged', 0)}, new {counts.get('new', 0)}, resized {counts.get('resized', 0)}, "
          f"moved {counts.get('moved', 0)}, removed {len(removed)}")
    print(f"nets with changed wires {len(rewired)} ({segments} wire segments drawn)")


if __name__ == "__main__":
    main()
