#!/usr/bin/env python3
import math
import os
import re
import sys

import klayout.db as db

from eco_picture import faint, outline, readable, shown_path, wire_paths
from unit_picture import (CLOCK_TREE, CORE_FRAME, DIE_FRAME, MACRO_FILL, MACRO_FRAME, PIN_GROUPS, PIN_MARK_MIN_UM,
                          PIN_MARK_UM, TAP_COLOUR, TEXT_COLOUR, UNATTRIBUTED, UNITS, Picture, attribute_units,
                          core_from_rows, draw_legend, draw_scale, environment, fail, is_logic, pin_group, read_def,
                          read_def_statements, read_lef_macros)

# SPARE TYPES AND COLOURS
SPARE_NAME = re.compile(r"spare_i(\d+)_([A-Z0-9]+)_(\d+)$")
TIE_TYPE = "TIELO"
FLOP_TYPE = "SDFH"
TYPE_GROUPS = [
    ("inverters", ("INV", "BUF", "BUFS"), "inverters and buffers", "#d7191c", "#6e0b08"),
    ("gates", ("NAND2", "NOR2", "AND2", "OR2"), "NAND, NOR, AND, OR", "#f5a300", "#6a4600"),
    ("complex", ("AOI21", "OAI21", "AOI22", "OAI22", "AO21", "OA21", "AO22", "OA22"), "AOI, OAI, AO, OA",
     "#1fb5c9", "#0b4a53"),
    ("xor", ("XOR2", "XNOR2"), "XOR, XNOR", "#6dbb1a", "#2f4a08"),
    ("flops", (FLOP_TYPE,), "scan flops", "#8c510a", "#3d2304"),
]
TIE_COLOUR = "#8c8c8c"
ISLAND_GROUND = "#ffffff"
ISLAND_FRAME = "#303030"
DROPPED_COLOUR = "#505050"
LABEL_COLOUR = "#202020"
CORE_COLOUR = "#c8c8c8"
PIN_COLOUR = "#b4b4b4"

# Below this width the legend leaves out the pins and the notes, which the full picture gives.
COMPACT_PX = 1200

# Patch picture
UNUSED_COLOUR = "#a6a6a6"
UNUSED_TIE_COLOUR = "#c8c8c8"
WIRE_COLOUR = "#808080"
CLOCK_WIRE_COLOUR = "#000000"
FAINT_SHARE = 0.78

# An island is some 4 x 3 um, 27 x 20 px at 2400 px, and holds 35 cells. Used spares of one island crowd, so a
# mark is the cell itself grown to a few pixels, with a frame from FRAMED_PX on.
ISLAND_PAD_UM = 0.4
MARK_BASE_PX = 3
MARK_PX_PER_WIDTH = 1 / 800
FRAMED_PX = 5
WIRE_PX = 1.0
LABEL_SHARE = 0.8
CROWDED_UM = 10.0


def group_of(spare_type):
    for key, types, _, _, _ in TYPE_GROUPS:
        if spare_type in types:
            return key
    fail(f"spare type {spare_type} is in no type group")


# Layout picture of an all-layer ECO. Its new cells may be of any master, so they are grouped by the letters
# that begin the master's name.
NEW_CELL_PREFIX = "revd1_"
NEW_CELL_FUNCTIONS = [
    ("inverters", ("INV", "BUF", "HB")),
    ("gates", ("NAND", "NOR", "AND", "OR")),
    ("complex", ("AOI", "OAI", "AO", "OA")),
    ("xor", ("XOR", "XNOR")),
    ("flops", ("DFFHQN", "DFFHQ", "DFFLQN", "DFFLQ", "SDFH", "SDFL", "DHL", "DLL")),
]
OTHER_GROUP = ("others", "other cells", "#5e5e5e", "#1e1e1e")
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SPARE_FLOP_KEY = "spare_flop"
SPARE_FLOP_MARK_SHARE = 1.4
SPARE_FAINT_SHARE = 0.5
# Repair may resize a new cell and legalize it again (0.7 um for one cell of D1's fallback), so a new cell may lie
# this far from its point in the placement report. One farther off belongs to another placement.
PLACED_TOLERANCE_UM = 2.0


def new_cell_group(master):
    letters = re.match(r"[A-Z]*", master).group(0)
    for key, functions in NEW_CELL_FUNCTIONS:
        if letters in functions:
            return key
    return OTHER_GROUP[0]


def threshold_of(master):
    suffix = master.rsplit("_", 1)[-1]
    return THRESHOLDS.get(suffix, suffix)


# INPUTS
def snapshot(paths):
    """Size and time of every input, so that a file rewritten while it is read is noticed."""
    return {path: (os.stat(path).st_size, os.stat(path).st_mtime_ns) for path in paths}


def spares_of(design):
    """Spare and tie cells of the layout by island: {island: {name: type}}."""
    islands = {}
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if match:
            islands.setdefault("spare_i" + match.group(1), {})[name] = match.group(2)
    if not islands:
        fail("the layout holds no spare cell (spare_iNN_TYPE_k)")
    return islands


ISLAND_LINE = re.compile(r"island (spare_i\d+) at \((-?[\d.]+), (-?[\d.]+)\) (\S+), flops on (\S+)$")
DROPPED_LINE = re.compile(r"island at \((-?[\d.]+), (-?[\d.]+)\) (\S+): (.+), dropped$")
TOTAL_LINE = re.compile(r"(\d+) islands, (\d+) spare cells and (\d+) ties$")


def read_spare_report(path):
    """Islands (place, kind, clock), dropped grid points and totals of the spare report."""
    report = {"islands": {}, "dropped": [], "totals": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            total = TOTAL_LINE.match(text)
            if total:
                report["totals"] = tuple(int(value) for value in total.groups())
                continue
            if not text.startswith("island ") or text.startswith(("island recipe", "island ties")):
                continue
            island = ISLAND_LINE.match(text)
            dropped = DROPPED_LINE.match(text)
            if island:
                name, x, y, kind, clock = island.groups()
                report["islands"][name] = {"aim": (float(x), float(y)), "kind": kind, "clock": clock}
            elif dropped:
                x, y, kind, reason = dropped.groups()
                report["dropped"].append({"aim": (float(x), float(y)), "kind": kind, "reason": reason})
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    if not report["islands"]:
        fail(f"{path} lists no island")
    if report["totals"] is None:
        fail(f"{path} has no line of island, spare and tie totals")
    return report


MAP_ROW = re.compile(r"(\S+)\s+(\S+)\s+(spare_i\d+_[A-Z0-9]+_\d+)\s+aim \((-?[\d.]+), (-?[\d.]+)\) "
                     r"spare \((-?[\d.]+), (-?[\d.]+)\)$")


def read_map_report(path):
    """Patch cell rows, used counts by type and the changed-net count of the mapping report. Fanout buffers,
    where the report counts them, have rows of their own."""
    report = {"rows": [], "patch": None, "buffers": None, "by_type": {}, "changed": None}
    counting = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip()
            if not text:
                continue
            row = MAP_ROW.match(text)
            if row:
                cell, master, spare, aim_x, aim_y, spare_x, spare_y = row.groups()
                report["rows"].append({"cell": cell, "master": master, "spare": spare,
                                       "aim": (float(aim_x), float(aim_y)),
                                       "place": (float(spare_x), float(spare_y))})
                continue
            if counting and re.fullmatch(r"\s+[A-Z0-9]+\s+\d+", text):
                spare_type, count = text.split()
                report["by_type"][spare_type] = int(count)
                continue
            counting = False
            for key, pattern in (("patch", r"patch: (\d+) cells"), ("buffers", r"fanout buffers: (\d+)"),
                                 ("changed", r"changed nets: (\d+)")):
                found = re.fullmatch(pattern, text)
                if found:
                    report[key] = int(found.group(1))
                    break
            else:
                if text == "spares used by type:":
                    counting = True
                elif not text.startswith("mean distance from aim to spare "):
                    fail(f"{path}:{number}: unparsed line: {text}")
    for key in ("patch", "changed"):
        if report[key] is None:
            fail(f"{path} gives no {key} count")
    buffers = report["buffers"] or 0
    if len(report["rows"]) != report["patch"] + buffers:
        fail(f"{path} maps {len(report['rows'])} cells, where it counts {report['patch']} patch cells and "
             f"{buffers} fanout buffers")
    if sum(report["by_type"].values()) != len(report["rows"]):
        fail(f"{path}: the used spares by type add up to {sum(report['by_type'].values())}, "
             f"not {len(report['rows'])}")
    spares = [row["spare"] for row in report["rows"]]
    if len(set(spares)) != len(spares):
        fail(f"{path} maps two patch cells onto one spare")
    return report


def read_changed_nets(path):
    """Net names, one a line. A 'changed nets: N' line, where there is one, must give their count."""
    names = []
    stated = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            count = re.fullmatch(r"changed nets: (\d+)", text)
            if count:
                stated = int(count.group(1))
            elif len(text.split()) == 1:
                names.append(text)
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    if not names:
        fail(f"{path} names no net")
    if len(set(names)) != len(names):
        fail(f"{path} names a net twice")
    if stated is not None and stated != len(names):
        fail(f"{path} counts {stated} nets and names {len(names)}")
    return names


PLACED_ROW = re.compile(r"(\S+)\s+(\S+)\s+aim \((-?[\d.]+), (-?[\d.]+)\) placed \((-?[\d.]+), (-?[\d.]+)\)")
FLOP_ROW = re.compile(r"(\S+)\s+(\S+)\s+aim \((-?[\d.]+), (-?[\d.]+)\) flop \((-?[\d.]+), (-?[\d.]+)\)")


def read_place_report(path):
    """New cells, the spare flops that take the patch's registers, and the counts of an all-layer ECO's
    placement report."""
    report = {"cells": [], "flops": [], "patch": None, "registers": None, "mean": None, "fillers": None,
              "changed": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text == "spare flops:":
                continue
            head = re.fullmatch(r"patch: (\d+) cells, (\d+) of them registers", text)
            mean = re.fullmatch(r"mean distance from aim to new cell ([\d.]+) um over (\d+) cells", text)
            count = re.fullmatch(r"(fillers removed|changed nets): (\d+)", text)
            cell = PLACED_ROW.fullmatch(text)
            flop = FLOP_ROW.fullmatch(text)
            if head:
                report["patch"], report["registers"] = (int(value) for value in head.groups())
            elif mean:
                report["mean"] = (float(mean.group(1)), int(mean.group(2)))
            elif count:
                report["fillers" if count.group(1) == "fillers removed" else "changed"] = int(count.group(2))
            elif cell or flop:
                name, master_or_spare, aim_x, aim_y, x, y = (cell or flop).groups()
                row = {"name": name, "aim": (float(aim_x), float(aim_y)), "place": (float(x), float(y))}
                if cell:
                    row["master"] = master_or_spare
                    report["cells"].append(row)
                else:
                    row["spare"] = master_or_spare
                    report["flops"].append(row)
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    for key, what in (("patch", "patch cell"), ("changed", "changed-net")):
        if report[key] is None:
            fail(f"{path} gives no {what} count")
    if len(report["cells"]) != report["patch"] - report["registers"]:
        fail(f"{path} places {len(report['cells'])} new cells, where it counts {report['patch']} patch cells and "
             f"{report['registers']} registers")
    if len(report["flops"]) != report["registers"]:
        fail(f"{path} puts {len(report['flops'])} registers on spare flops, where it counts {report['registers']}")
    if report["mean"] is not None and report["mean"][1] != len(report["cells"]):
        fail(f"{path} takes its mean distance over {report['mean'][1]} cells, not {len(report['cells'])}")
    names = [row["name"] for row in report["cells"]] + [row["name"] for row in report["flops"]]
    spares = [row["spare"] for row in report["flops"]]
    if len(set(names)) != len(names) or len(set(spares)) != len(spares):
        fail(f"{path} names a cell or a spare flop twice")
    return report


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path, wanted):
    """Members and clock use of every net, and the routing text of the wanted ones."""
    nets = {}
    for section, text in read_def_statements(path):
        if section != "NETS":
            continue
        head = text.split(" + ", 1)[0]
        name = head.split()[1]
        members = CONNECTION.findall(head)
        net = {"members": members, "clock": " + USE CLOCK" in text or any(pin == "CLK" for _, pin in members)}
        if name in wanted:
            start = text.find("+ ROUTED ")
            net["routing"] = text[start:].rstrip(" ;") if start >= 0 else ""
        nets[name] = net
    return nets


# ISLANDS
def island_boxes(design, islands, macros, units):
    pad = round(ISLAND_PAD_UM * units)
    boxes = {}
    for island, cells in islands.items():
        box = db.Box()
        for name in cells:
            box += outline(design["components"][name], macros, units)
        boxes[island] = box.enlarged(pad)
    return boxes


def crowded_islands(boxes, units):
    """Pairs of islands whose centres lie closer than CROWDED_UM, with the distance in um between their centres
    and between their cells."""
    pad = round(ISLAND_PAD_UM * units)
    pairs = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first].enlarged(-pad), boxes[second].enlarged(-pad)
            distance = math.hypot(a.center().x - b.center().x, a.center().y - b.center().y) / units
            if distance < CROWDED_UM:
                gap_x = max(a.left - b.right, b.left - a.right, 0)
                gap_y = max(a.bottom - b.top, b.bottom - a.top, 0)
                pairs.append((first, second, distance, math.hypot(gap_x, gap_y) / units))
    return pairs


def short(island):
    return island.removeprefix("spare_")


def place_labels(picture, labels, boxes, die, height_um, units, avoid=(), tiers=1):
    """Puts each label beside its island where it covers no island, no other label and nothing to avoid: above,
    below, right or left, then further above in up to tiers - 1 steps of its height, else above."""
    taken = list(boxes.values()) + list(avoid)
    gap = round(height_um * 0.3 * units)
    for island, text in labels:
        box = boxes[island]
        width = picture.text_width(text, height_um)
        height = round(height_um * units)
        centre = box.center()
        candidates = [
            (centre.x - width // 2, box.top + gap),
            (centre.x - width // 2, box.bottom - gap - height),
            (box.right + gap, centre.y - height // 2),
            (box.left - gap - width, centre.y - height // 2),
        ]
        candidates += [(centre.x - width // 2, box.top + gap + tier * (height + 2 * gap)) for tier in range(1, tiers)]
        chosen = None
        for x, y in candidates:
            ground = db.Box(x - gap, y - gap, x + width + gap, y + height + gap)
            if not die.contains(ground.p1) or not die.contains(ground.p2):
                continue
            if any(ground.overlaps(other) for other in taken):
                continue
            chosen = (x, y, ground)
            break
        if chosen is None:
            x, y = candidates[0]
            chosen = (x, y, db.Box(x - gap, y - gap, x + width + gap, y + height + gap))
        x, y, ground = chosen
        taken.append(ground)
        picture.box("label_ground", ground)
        picture.text("label", text, x, y, height_um)


# DRAWING
def draw_macro(picture, box, name, units):
    picture.box("macro", box)
    label = name.split(".")[-2] if name.count(".") > 1 else name
    label = label.removeprefix("u_")
    text_um = min(0.45 * box.width() / units, 3.0)
    label_width = picture.text_width(label, text_um)
    if label_width < box.height() * 0.8:
        picture.text("macro_text", label, box.center().x + round(text_um * units / 2),
                     box.center().y - label_width // 2, text_um, rotate=True)


def draw_pins(picture, design, keyed):
    """Pin marks outside the die edge, on one layer or on one per interface; returns counts by interface."""
    units = design["units"]
    die = design["die"]
    depth = round(PIN_MARK_UM * units)
    least = round(PIN_MARK_MIN_UM * units)
    counts = {}
    for pin in design["pins"]:
        if pin["box"] is None:
            continue
        key = pin_group(pin["name"])
        counts[key] = counts.get(key, 0) + 1
        shape = pin["box"]
        centre = shape.center()
        distances = {"south": centre.y - die.bottom, "north": die.top - centre.y,
                     "west": centre.x - die.left, "east": die.right - centre.x}
        edge = min(distances, key=distances.get)
        if edge in ("south", "north"):
            half = max(shape.width(), least) // 2
            inner = die.bottom if edge == "south" else die.top
            outer = inner - depth if edge == "south" else inner + depth
            mark = db.Box(centre.x - half, min(inner, outer), centre.x + half, max(inner, outer))
        else:
            half = max(shape.height(), least) // 2
            inner = die.left if edge == "west" else die.right
            outer = inner - depth if edge == "west" else inner + depth
            mark = db.Box(min(inner, outer), centre.y - half, max(inner, outer), centre.y + half)
        picture.box("pin_" + key if keyed else "pin", mark)
    return counts


def frame_of(design, width_px):
    units = design["units"]
    die = design["die"]
    margin = round((PIN_MARK_UM + 2) * units)
    left, right = die.left - margin, die.right + margin
    text_um = (9 + width_px / 200) * (right - left) / units / width_px
    return margin, left, right, text_um


def add_text_lines(picture, lines, texts, left, right, text_um):
    units = 1.0 / picture.layout.dbu
    step = round(text_um * 1.9 * units)
    baseline = min(y for y, _ in lines)
    for text in texts:
        words = text.split(" ")
        rows = [words[0]]
        for word in words[1:]:
            if picture.text_width(rows[-1] + " " + word, text_um) <= right - left:
                rows[-1] += " " + word
            else:
                rows.append(word)
        for row in rows:
            baseline -= step
            picture.text("text", row, left, baseline, text_um)
            lines.append((baseline, left + picture.text_width(row, text_um)))


def pool_picture(design, macros, report, report_path, width_px, png):
    islands = spares_of(design)
    units = design["units"]
    die = design["die"]

    # The report must be that of this layout
    if set(islands) != set(report["islands"]):
        only_def = sorted(set(islands) - set(report["islands"]))
        only_report = sorted(set(report["islands"]) - set(islands))
        fail(f"islands differ between the layout and {report_path}: only in the layout {only_def or 'none'}, "
             f"only in the report {only_report or 'none'}")
    spares = sum(1 for cells in islands.values() for kind in cells.values() if kind != TIE_TYPE)
    ties = sum(1 for cells in islands.values() for kind in cells.values() if kind == TIE_TYPE)
    if report["totals"] != (len(islands), spares, ties):
        fail(f"{report_path} counts {report['totals'][0]} islands, {report['totals'][1]} spares and "
             f"{report['totals'][2]} ties, the layout {len(islands)}, {spares} and {ties}")

    unit_of = attribute_units(design, macros)
    boxes = island_boxes(design, islands, macros, units)
    margin, left, right, text_um = frame_of(design, width_px)

    # Drawing order, from the bottom
    picture = Picture(units)
    picture.layer("tap", TAP_COLOUR)
    for key, _, _, colour in UNITS:
        picture.layer(key, colour)
    picture.layer(UNATTRIBUTED[0], UNATTRIBUTED[2])
    picture.layer(CLOCK_TREE[0], CLOCK_TREE[2])
    picture.layer("macro", MACRO_FILL, MACRO_FRAME, 0, 2)
    picture.layer("dropped", DROPPED_COLOUR, DROPPED_COLOUR, 4, 2)
    picture.layer("macro_text", MACRO_FRAME)
    picture.layer("ground", ISLAND_GROUND)
    for key, _, _, fill, _ in TYPE_GROUPS:
        picture.layer(key, fill)
    picture.layer("tie", TIE_COLOUR)
    picture.layer("grid_island", ISLAND_FRAME, ISLAND_FRAME, 1, 2)
    picture.layer("control_island", ISLAND_FRAME, ISLAND_FRAME, 1, 4)
    for key, _, _, colour in PIN_GROUPS:
        picture.layer("pin_" + key, colour)
    picture.layer("core", CORE_FRAME, CORE_FRAME, 1, 1)
    picture.layer("die", DIE_FRAME, DIE_FRAME, 1, 2)
    picture.layer("label_ground", ISLAND_GROUND)
    picture.layer("label", LABEL_COLOUR)
    picture.layer("text", TEXT_COLOUR)

    # Cells and macros
    spare_type = {name: kind for cells in islands.values() for name, kind in cells.items()}
    counts = {}
    for name, place in design["components"].items():
        model = place[0]
        box = outline(place, macros, units)
        kind = macros[model]["class"]
        if name in spare_type:
            continue
        if kind.startswith("BLOCK"):
            draw_macro(picture, box, name, units)
            key = "macro"
        elif is_logic(kind):
            key = unit_of[name]
            picture.box(key, box)
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            key = "tap"
            picture.box(key, box)
        elif kind == "CORE SPACER":
            key = "fill"
        else:
            fail(f"component {name} is of {model}, whose class {kind or 'none'} is not drawn")
        counts[key] = counts.get(key, 0) + 1

    # Grid points that the placement dropped, at the size of an island
    size = boxes[sorted(boxes)[0]]
    half_width, half_height = size.width() // 2, size.height() // 2
    for dropped in report["dropped"]:
        x, y = (round(value * units) for value in dropped["aim"])
        picture.box("dropped", db.Box(x - half_width, y - half_height, x + half_width, y + half_height))

    # Islands and their cells
    group_counts = {}
    for island, box in boxes.items():
        picture.box("ground", box)
        control = report["islands"][island]["kind"] != "grid"
        picture.box("control_island" if control else "grid_island", box)
    for name, kind in spare_type.items():
        box = outline(design["components"][name], macros, units)
        key = "tie" if kind == TIE_TYPE else group_of(kind)
        group_counts[key] = group_counts.get(key, 0) + 1
        picture.box(key, box)

    # Core, die, pins
    if design["rows"]:
        picture.box("core", core_from_rows(design["rows"]))
    picture.box("die", die)
    pin_counts = draw_pins(picture, design, keyed=True)

    # Island labels
    label_um = text_um * LABEL_SHARE
    labels = [(island, short(island)) for island in sorted(boxes)]
    place_labels(picture, labels, boxes, die, label_um, units)

    # Legend and scale
    cell_entries = [(key, label) for key, _, label, _ in UNITS if counts.get(key)]
    cell_entries += [(key, label) for key, label, _ in (CLOCK_TREE, UNATTRIBUTED) if counts.get(key)]
    cell_entries.append(("macro", f"register files ({counts.get('macro', 0)})"))
    if counts.get("tap"):
        cell_entries.append(("tap", "taps"))
    spare_entries = [(key, f"{label} {group_counts.get(key, 0)}") for key, _, label, _, _ in TYPE_GROUPS]
    spare_entries.append(("tie", f"ties {group_counts.get('tie', 0)}"))
    control = sorted(island for island, entry in report["islands"].items() if entry["kind"] != "grid")
    island_entries = [("grid_island", f"on the grid {len(islands) - len(control)}"),
                      ("control_island", f"on control logic {len(control)}")]
    if report["dropped"]:
        island_entries.append(("dropped", f"grid points dropped {len(report['dropped'])}"))
    pin_entries = [("pin_" + key, label) for key, _, label, _ in PIN_GROUPS if pin_counts.get(key)]
    rows = [("cells", cell_entries), (f"spares {spares}", spare_entries), (f"islands {len(islands)}", island_entries)]
    compact = width_px < COMPACT_PX
    if not compact:
        rows.append(("pins", pin_entries))
    inner_left, inner_right = left + margin // 2, right - margin // 2
    top = die.bottom - margin - round(text_um * 0.8 * units)
    lines = draw_legend(picture, rows, inner_left, top, inner_right, text_um)
    described = []
    for island in control:
        entry = report["islands"][island]
        clock = f" ({entry['clock']})" if entry["clock"] != "clk_core" else ""
        described.append(f"{short(island)} {entry['kind'].replace('_', ' ')}{clock}")
    notes = [f"control islands: {', '.join(described)}; every other island's flops are on clk_core"]
    if compact or not control:
        notes = []
    add_text_lines(picture, lines, notes, inner_left, inner_right, text_um)
    baseline = draw_scale(picture, die, lines, inner_right, text_um)

    frame = db.Box(left, baseline - margin // 2, right, die.top + margin)
    comment = f"Drawn by scripts/spare_picture.py from {shown_path(design['path'])} and {shown_path(report_path)}"
    height_px = picture.save(png, width_px, frame, comment)

    print(f"spare picture: {png}, {width_px} x {height_px} px")
    print(comment)
    print(f"islands {len(islands)}: on the grid {len(islands) - len(control)}, on control logic {len(control)}, "
          f"grid points dropped {len(report['dropped'])}")
    print(f"spares {spares}, ties {ties}: " + ", ".join(f"{label} {group_counts.get(key, 0)}"
                                                    for key, _, label, _, _ in TYPE_GROUPS))
    sizes = sorted(len(cells) for cells in islands.values())
    print(f"cells per island, ties included: {sizes[0]} to {sizes[-1]}")
    for first, second, distance, gap in crowded_islands(boxes, units):
        print(f"crowded: {short(first)} and {short(second)}, centres {distance:.1f} um apart, cells {gap:.1f} um")
    for dropped in report["dropped"]:
        print(f"dropped grid point ({dropped['aim'][0]:.1f}, {dropped['aim'][1]:.1f}): {dropped['reason']}")
    print(f"cells {sum(count for key, count in counts.items() if key not in ('macro', 'tap', 'fill'))} "
          f"outside the islands, macros {counts.get('macro', 0)}")


def used_by_wiring(nets, spare_type):
    """Spares whose wiring shows use: a gate whose output has a load, a flop whose D is off its tie."""
    pin_net = {}
    for name, net in nets.items():
        for instance, pin in net["members"]:
            if instance in spare_type:
                pin_net[(instance, pin)] = name
    ties = {name for name, kind in spare_type.items() if kind == TIE_TYPE}
    used = set()
    for name, kind in spare_type.items():
        if kind == FLOP_TYPE:
            net = pin_net.get((name, "D"))
            if net is not None and not any(instance in ties for instance, _ in nets[net]["members"]):
                used.add(name)
        elif kind != TIE_TYPE:
            net = pin_net.get((name, "Y"))
            if net is not None and len(nets[net]["members"]) > 1:
                used.add(name)
    return used


def mark_cell(picture, key, place, macros, units, least):
    """The cell grown about its centre to at least the given size; returns the mark."""
    box = outline(place, macros, units)
    centre = box.center()
    half_width = max(box.width(), least) // 2
    half_height = max(box.height(), least) // 2
    mark = db.Box(centre.x - half_width, centre.y - half_height, centre.x + half_width, centre.y + half_height)
    picture.box(key, mark)
    return mark


def draw_wires(picture, names, nets, unit_per_px):
    """Routed wires of the named nets, clock nets twice as wide; returns the length by layer in DEF units, the
    nets without wire and the clock nets."""
    wire_width = max(round(WIRE_PX * unit_per_px), 1)
    widths = {"wire": wire_width, "clock_wire": 2 * wire_width}
    length_by_layer = {}
    clock_nets = [name for name in names if nets[name]["clock"]]
    unwired = []
    for name in names:
        key = "clock_wire" if nets[name]["clock"] else "wire"
        drawn = False
        for piece in re.split(r"\+ ROUTED |\bNEW ", nets[name]["routing"]):
            if not piece.strip():
                continue
            layer = piece.split()[0]
            for points in wire_paths(name, piece):
                picture.top.shapes(picture.layers[key]).insert(db.Path(points, widths[key]))
                length = sum(abs(a.x - b.x) + abs(a.y - b.y) for a, b in zip(points, points[1:]))
                length_by_layer[layer] = length_by_layer.get(layer, 0) + length
                drawn = True
        if not drawn:
            unwired.append(name)
    return length_by_layer, unwired, clock_nets


def patch_picture(design, macros, report, map_path, changed, changed_path, width_px, png):
    islands = spares_of(design)
    spare_type = {name: kind for cells in islands.values() for name, kind in cells.items()}
    units = design["units"]
    die = design["die"]

    # The report must be that of this layout
    used = {}
    for row in report["rows"]:
        spare = row["spare"]
        if spare not in spare_type:
            fail(f"{map_path} maps {row['cell']} onto {spare}, which is no spare of {design['path']}")
        centre = outline(design["components"][spare], macros, units).center()
        if max(abs(centre.x / units - row["place"][0]), abs(centre.y / units - row["place"][1])) > 0.1:
            fail(f"{spare} lies at ({centre.x / units:.2f}, {centre.y / units:.2f}) in the layout and at "
                 f"{row['place']} in {map_path}")
        used[spare] = row
    by_type = {}
    for spare in used:
        by_type[spare_type[spare]] = by_type.get(spare_type[spare], 0) + 1
    if by_type != report["by_type"]:
        fail(f"the mapped spares by type differ from the counts of {map_path}")

    nets = read_nets(design["path"], set(changed))
    missing = [name for name in changed if name not in nets]
    if missing:
        fail(f"{len(missing)} changed nets are not in {design['path']}: {' '.join(missing[:5])}")
    wired = used_by_wiring(nets, spare_type)

    unit_of = attribute_units(design, macros)
    boxes = island_boxes(design, islands, macros, units)
    margin, left, right, text_um = frame_of(design, width_px)
    unit_per_px = (right - left) / width_px
    mark_px = MARK_BASE_PX + width_px * MARK_PX_PER_WIDTH
    compact = width_px < COMPACT_PX

    # Drawing order, from the bottom
    picture = Picture(units)
    picture.layer("tap", faint(TAP_COLOUR, 0.5))
    for key, _, _, colour in UNITS:
        picture.layer(key, faint(colour, FAINT_SHARE))
    for key, _, colour in (UNATTRIBUTED, CLOCK_TREE):
        picture.layer(key, faint(colour, FAINT_SHARE))
    picture.layer("macro", MACRO_FILL, MACRO_FRAME, 0, 2)
    picture.layer("macro_text", MACRO_FRAME)
    picture.layer("unused_tie", UNUSED_TIE_COLOUR)
    picture.layer("unused", UNUSED_COLOUR)
    picture.layer("wire", WIRE_COLOUR)
    picture.layer("clock_wire", CLOCK_WIRE_COLOUR)
    for key, _, _, fill, frame in TYPE_GROUPS:
        picture.layer(key, fill, frame if mark_px >= FRAMED_PX else fill, 0, 1)
    picture.layer("pin", PIN_COLOUR)
    picture.layer("core", CORE_COLOUR, CORE_COLOUR, 1, 1)
    picture.layer("die", DIE_FRAME, DIE_FRAME, 1, 2)
    picture.layer("label_ground", ISLAND_GROUND)
    picture.layer("label", LABEL_COLOUR)
    picture.layer("text", TEXT_COLOUR)

    # Cells, macros and unused spares
    counts = {}
    for name, place in design["components"].items():
        model = place[0]
        box = outline(place, macros, units)
        kind = macros[model]["class"]
        if name in used:
            continue
        if name in spare_type:
            key = "unused_tie" if spare_type[name] == TIE_TYPE else "unused"
            picture.box(key, box)
        elif kind.startswith("BLOCK"):
            draw_macro(picture, box, name, units)
            key = "macro"
        elif is_logic(kind):
            key = unit_of[name]
            picture.box(key, box)
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            key = "tap"
            picture.box(key, box)
        elif kind == "CORE SPACER":
            key = "fill"
        else:
            fail(f"component {name} is of {model}, whose class {kind or 'none'} is not drawn")
        counts[key] = counts.get(key, 0) + 1

    # Changed wires, by layer
    length_by_layer, unwired, clock_nets = draw_wires(picture, changed, nets, unit_per_px)

    # Used spares, marked by type group
    least = round(mark_px * unit_per_px)
    group_counts = {}
    used_islands = {}
    order = [key for key, *_ in TYPE_GROUPS]
    for spare in sorted(used, key=lambda name: order.index(group_of(spare_type[name]))):
        key = group_of(spare_type[spare])
        group_counts[key] = group_counts.get(key, 0) + 1
        island = "spare_i" + SPARE_NAME.match(spare).group(1)
        used_islands[island] = used_islands.get(island, 0) + 1
        mark_cell(picture, key, design["components"][spare], macros, units, least)

    # Core, die, pins
    if design["rows"]:
        picture.box("core", core_from_rows(design["rows"]))
    picture.box("die", die)
    draw_pins(picture, design, keyed=False)

    # Labels of the islands that give spares
    label_um = text_um * LABEL_SHARE
    if compact:
        labels = [(island, short(island)) for island in sorted(used_islands)]
    else:
        labels = [(island, f"{short(island)} ({used_islands[island]})") for island in sorted(used_islands)]
    place_labels(picture, labels, {island: boxes[island] for island in used_islands}, die, label_um, units)

    # Legend and scale
    unused = sum(1 for name, kind in spare_type.items() if kind != TIE_TYPE and name not in used)
    ties = sum(1 for kind in spare_type.values() if kind == TIE_TYPE)
    used_entries = [(key, f"{label} {group_counts.get(key, 0)}") for key, _, label, _, _ in TYPE_GROUPS]
    layers = sorted(length_by_layer, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    net_entries = [("wire", f"routed {len(changed) - len(unwired) - len(clock_nets)}"),
                   ("clock_wire", f"clock nets {len(clock_nets)}")]
    other_entries = [(key, label) for key, _, label, _ in UNITS if counts.get(key)]
    other_entries += [(key, label) for key, label, _ in (CLOCK_TREE, UNATTRIBUTED) if counts.get(key)]
    other_entries += [("unused", f"unused spares {unused}"), ("unused_tie", f"ties {ties}"),
                      ("macro", f"register files {counts.get('macro', 0)}")]
    rows = [(f"used spares {len(used)}", used_entries), (f"changed nets {len(changed)}", net_entries),
            ("other cells", other_entries)]
    inner_left, inner_right = left + margin // 2, right - margin // 2
    top = die.bottom - margin - round(text_um * 0.8 * units)
    lines = draw_legend(picture, rows, inner_left, top, inner_right, text_um)
    lengths = ", ".join(f"{layer} {length_by_layer[layer] / units:.0f}" for layer in layers)
    notes = [f"changed wire by layer in um: {lengths}"]
    if unwired:
        notes.append(f"changed nets without wire {len(unwired)}: {' '.join(unwired)}")
    notes.append(f"islands labelled with the number of spares they give, {len(used_islands)} of {len(islands)}")
    if compact:
        notes = []
    add_text_lines(picture, lines, notes, inner_left, inner_right, text_um)
    baseline = draw_scale(picture, die, lines, inner_right, text_um)

    frame = db.Box(left, baseline - margin // 2, right, die.top + margin)
    comment = (f"Drawn by scripts/spare_picture.py from {shown_path(design['path'])}, {shown_path(map_path)} and "
               f"{shown_path(changed_path)}")
    height_px = picture.save(png, width_px, frame, comment)

    distances = sorted(math.hypot(row["aim"][0] - row["place"][0], row["aim"][1] - row["place"][1])
                       for row in report["rows"])
    print(f"patch picture: {png}, {width_px} x {height_px} px")
    print(comment)
    print(f"used spares {len(used)} of {len(used) + unused} in {len(used_islands)} islands: "
          + ", ".join(f"{label} {group_counts.get(key, 0)}" for key, _, label, _, _ in TYPE_GROUPS))
    print("used spares by island: " + ", ".join(f"{short(island)} {count}" for island, count
                                                 in sorted(used_islands.items(), key=lambda item: -item[1])))
    print(f"aim to spare: median {distances[len(distances) // 2]:.1f} um, largest {distances[-1]:.1f} um")
    print(f"changed nets {len(changed)}: with wires {len(changed) - len(unwired)}, without {len(unwired)}"
          f"{' (' + ' '.join(unwired) + ')' if unwired else ''}, clock nets {len(clock_nets)}"
          f"{' (' + ' '.join(clock_nets) + ')' if clock_nets else ''}")
    print(f"changed wire by layer in um: {lengths}")
    idle = sorted(set(used) - wired)
    extra = sorted(wired - set(used))
    if idle:
        print(f"note: {len(idle)} mapped spares drive nothing in the layout: {' '.join(idle)}")
    if extra:
        print(f"note: {len(extra)} spares are wired but not in the mapping report: {' '.join(extra)}")


def fallback_picture(design, macros, report, place_path, rerouted, rerouted_path, width_px, png):
    islands = spares_of(design)
    spare_type = {name: kind for cells in islands.values() for name, kind in cells.items()}
    units = design["units"]
    die = design["die"]

    # The reports must be those of this layout
    new_cells = {row["name"]: row for row in report["cells"]}
    in_layout = {name for name in design["components"] if name.startswith(NEW_CELL_PREFIX)}
    if set(new_cells) != in_layout:
        only_report = sorted(set(new_cells) - in_layout)
        only_layout = sorted(in_layout - set(new_cells))
        fail(f"new cells differ between {design['path']} and {place_path}: only in the layout "
             f"{' '.join(only_layout[:5]) or 'none'}, only in the report {' '.join(only_report[:5]) or 'none'}")
    off_place = []
    for name, row in new_cells.items():
        centre = outline(design["components"][name], macros, units).center()
        distance = math.hypot(centre.x / units - row["place"][0], centre.y / units - row["place"][1])
        if distance > PLACED_TOLERANCE_UM:
            fail(f"{name} lies at ({centre.x / units:.2f}, {centre.y / units:.2f}) in the layout, "
                 f"{distance:.2f} um from its place {row['place']} in {place_path}")
        if distance > 0.01:
            off_place.append(name)
    used = {}
    for row in report["flops"]:
        spare = row["spare"]
        if spare_type.get(spare) != FLOP_TYPE:
            fail(f"{place_path} puts {row['name']} on {spare}, which is no spare flop of {design['path']}")
        centre = outline(design["components"][spare], macros, units).center()
        if max(abs(centre.x / units - row["place"][0]), abs(centre.y / units - row["place"][1])) > 0.1:
            fail(f"{spare} lies at ({centre.x / units:.2f}, {centre.y / units:.2f}) in the layout and at "
                 f"{row['place']} in {place_path}")
        used[spare] = row

    nets = read_nets(design["path"], set(rerouted))
    missing = [name for name in rerouted if name not in nets]
    if missing:
        fail(f"{len(missing)} rerouted nets are not in {design['path']}: {' '.join(missing[:5])}")
    wired = used_by_wiring(nets, spare_type)
    if wired != set(used):
        fail(f"spares in use by the wiring of {design['path']} differ from {place_path}: only wired "
             f"{' '.join(sorted(wired - set(used))[:5]) or 'none'}, only in the report "
             f"{' '.join(sorted(set(used) - wired)[:5]) or 'none'}")
    listed = set(rerouted)
    unlisted = sorted(name for name, net in nets.items() if name not in listed and any(
        instance in new_cells or (instance in used and pin in ("D", "QN")) for instance, pin in net["members"]))
    if unlisted:
        fail(f"{len(unlisted)} nets of the new cells and used spare flops are not in {rerouted_path}: "
             f"{' '.join(unlisted[:5])}")

    unit_of = attribute_units(design, macros)
    boxes = island_boxes(design, islands, macros, units)
    margin, left, right, text_um = frame_of(design, width_px)
    unit_per_px = (right - left) / width_px
    mark_px = MARK_BASE_PX + width_px * MARK_PX_PER_WIDTH
    compact = width_px < COMPACT_PX
    group_colours = {key: (fill, frame) for key, _, _, fill, frame in TYPE_GROUPS}
    group_colours[OTHER_GROUP[0]] = OTHER_GROUP[2:]
    group_labels = {key: label for key, _, label, _, _ in TYPE_GROUPS}
    group_labels[OTHER_GROUP[0]] = OTHER_GROUP[1]
    group_order = [key for key, _ in NEW_CELL_FUNCTIONS] + [OTHER_GROUP[0]]

    # Drawing order, from the bottom
    picture = Picture(units)
    picture.layer("tap", faint(TAP_COLOUR, 0.5))
    for key, _, _, colour in UNITS:
        picture.layer(key, faint(colour, FAINT_SHARE))
    for key, _, colour in (UNATTRIBUTED, CLOCK_TREE):
        picture.layer(key, faint(colour, FAINT_SHARE))
    picture.layer("macro", MACRO_FILL, MACRO_FRAME, 0, 2)
    picture.layer("macro_text", MACRO_FRAME)
    picture.layer("unused_tie", faint(UNUSED_TIE_COLOUR, SPARE_FAINT_SHARE))
    picture.layer("unused", faint(UNUSED_COLOUR, SPARE_FAINT_SHARE))
    picture.layer("wire", WIRE_COLOUR)
    picture.layer("clock_wire", CLOCK_WIRE_COLOUR)
    for key in group_order:
        fill, frame = group_colours[key]
        picture.layer("new_" + key, fill, frame if mark_px >= FRAMED_PX else fill, 0, 1)
    picture.layer(SPARE_FLOP_KEY, group_colours["flops"][0])
    picture.layer("pin", PIN_COLOUR)
    picture.layer("core", CORE_COLOUR, CORE_COLOUR, 1, 1)
    picture.layer("die", DIE_FRAME, DIE_FRAME, 1, 2)
    picture.layer("label_ground", ISLAND_GROUND)
    picture.layer("label", LABEL_COLOUR)
    picture.layer("text", TEXT_COLOUR)

    # Cells, macros and unused spares
    counts = {}
    for name, place in design["components"].items():
        model = place[0]
        box = outline(place, macros, units)
        kind = macros[model]["class"]
        if name in used or name in new_cells:
            continue
        if name in spare_type:
            key = "unused_tie" if spare_type[name] == TIE_TYPE else "unused"
            picture.box(key, box)
        elif kind.startswith("BLOCK"):
            draw_macro(picture, box, name, units)
            key = "macro"
        elif is_logic(kind):
            key = unit_of[name]
            picture.box(key, box)
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            key = "tap"
            picture.box(key, box)
        elif kind == "CORE SPACER":
            key = "fill"
        else:
            fail(f"component {name} is of {model}, whose class {kind or 'none'} is not drawn")
        counts[key] = counts.get(key, 0) + 1

    # Rerouted wires, by layer
    length_by_layer, unwired, clock_nets = draw_wires(picture, rerouted, nets, unit_per_px)

    # New cells by type group, then the used spare flops
    least = round(mark_px * unit_per_px)
    group_counts = {}
    thresholds = {}
    masters = {"threshold": 0, "size": 0}
    marks = []
    for name in sorted(new_cells, key=lambda name: group_order.index(
            new_cell_group(design["components"][name][0]))):
        master = design["components"][name][0]
        key = new_cell_group(master)
        group_counts[key] = group_counts.get(key, 0) + 1
        thresholds[threshold_of(master)] = thresholds.get(threshold_of(master), 0) + 1
        placed = new_cells[name]["master"]
        if placed != master:
            same_size = placed.rsplit("_", 1)[0] == master.rsplit("_", 1)[0]
            masters["threshold" if same_size else "size"] += 1
        marks.append(mark_cell(picture, "new_" + key, design["components"][name], macros, units, least))
    used_islands = {}
    for spare in sorted(used):
        island = "spare_i" + SPARE_NAME.match(spare).group(1)
        used_islands[island] = used_islands.get(island, 0) + 1
        mark_cell(picture, SPARE_FLOP_KEY, design["components"][spare], macros, units,
                  round(SPARE_FLOP_MARK_SHARE * least))

    # Core, die, pins
    if design["rows"]:
        picture.box("core", core_from_rows(design["rows"]))
    picture.box("die", die)
    draw_pins(picture, design, keyed=False)

    # Labels of the islands that give flops
    label_um = text_um * LABEL_SHARE
    if compact:
        labels = [(island, short(island)) for island in sorted(used_islands)]
    else:
        labels = [(island, f"{short(island)} ({used_islands[island]})") for island in sorted(used_islands)]
    place_labels(picture, labels, {island: boxes[island] for island in used_islands}, die, label_um, units, marks,
                 tiers=3)

    # Legend and scale
    unused = sum(1 for name, kind in spare_type.items() if kind != TIE_TYPE and name not in used)
    ties = sum(1 for kind in spare_type.values() if kind == TIE_TYPE)
    shown_groups = [key for key in group_order if key not in ("flops", OTHER_GROUP[0]) or group_counts.get(key)]
    new_entries = [("new_" + key, f"{group_labels[key]} {group_counts.get(key, 0)}") for key in shown_groups]
    spare_entries = [(SPARE_FLOP_KEY, f"used flops {len(used)}"), ("unused", f"unused {unused}"),
                     ("unused_tie", f"ties {ties}")]
    layers = sorted(length_by_layer, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
    net_entries = [("wire", f"routed {len(rerouted) - len(unwired) - len(clock_nets)}"),
                   ("clock_wire", f"clock nets {len(clock_nets)}")]
    other_entries = [(key, label) for key, _, label, _ in UNITS if counts.get(key)]
    other_entries += [(key, label) for key, label, _ in (CLOCK_TREE, UNATTRIBUTED) if counts.get(key)]
    other_entries.append(("macro", f"register files {counts.get('macro', 0)}"))
    rows = [(f"new cells {len(new_cells)}", new_entries), ("spares", spare_entries),
            (f"rerouted nets {len(rerouted)}", net_entries), ("other cells", other_entries)]
    inner_left, inner_right = left + margin // 2, right - margin // 2
    top = die.bottom - margin - round(text_um * 0.8 * units)
    lines = draw_legend(picture, rows, inner_left, top, inner_right, text_um)
    lengths = ", ".join(f"{layer} {length_by_layer[layer] / units:.0f}" for layer in layers)
    by_threshold = ", ".join(f"{name} {thresholds[name]}" for name in sorted(thresholds, key=thresholds.get,
                                                                             reverse=True))
    notes = [f"rerouted wire by layer in um: {lengths}"]
    if unwired:
        notes.append(f"rerouted nets without wire {len(unwired)}: {' '.join(unwired)}")
    notes.append(f"new cells by threshold: {by_threshold}")
    notes.append(f"islands labelled with the number of spare flops they give, {len(used_islands)} of "
                 f"{len(islands)}")
    if compact:
        notes = []
    add_text_lines(picture, lines, notes, inner_left, inner_right, text_um)
    baseline = draw_scale(picture, die, lines, inner_right, text_um)

    frame = db.Box(left, baseline - margin // 2, right, die.top + margin)
    comment = (f"Drawn by scripts/spare_picture.py from {shown_path(design['path'])}, {shown_path(place_path)} "
               f"and {shown_path(rerouted_path)}")
    height_px = picture.save(png, width_px, frame, comment)

    distances = sorted(abs(row["aim"][0] - row["place"][0]) + abs(row["aim"][1] - row["place"][1])
                       for row in report["cells"])
    print(f"layout picture: {png}, {width_px} x {height_px} px")
    print(comment)
    print(f"new cells {len(new_cells)}: " + ", ".join(f"{group_labels[key]} {group_counts.get(key, 0)}"
                                                      for key in shown_groups))
    print(f"new cells by threshold: {by_threshold}")
    print(f"new cells with another master than at placement {masters['threshold'] + masters['size']} "
          f"(threshold {masters['threshold']}, size {masters['size']}), off their placed centre {len(off_place)}"
          f"{' (' + ' '.join(sorted(off_place)) + ')' if off_place else ''}")
    print(f"aim to new cell in x plus y: mean {sum(distances) / len(distances):.2f} um, median "
          f"{distances[len(distances) // 2]:.2f} um, largest {distances[-1]:.2f} um")
    print(f"used spare flops {len(used)} of {sum(1 for kind in spare_type.values() if kind == FLOP_TYPE)} in "
          f"{len(used_islands)} islands: " + ", ".join(f"{short(island)} {count}"
                                                      for island, count in sorted(used_islands.items())))
    print(f"unused spares {unused}, ties {ties}")
    print(f"rerouted nets {len(rerouted)} (placement report: changed nets {report['changed']}): with wires "
          f"{len(rerouted) - len(unwired)}, without {len(unwired)}"
          f"{' (' + ' '.join(unwired) + ')' if unwired else ''}, clock nets {len(clock_nets)}"
          f"{' (' + ' '.join(clock_nets) + ')' if clock_nets else ''}")
    print(f"rerouted wire by layer in um: {lengths}")


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in ("pool", "patch", "fallback"):
        fail("give 'pool' (revision D's islands), 'patch' (a metal revision's used spares and changed nets) or "
             "'fallback' (an all-layer ECO's new cells, used spare flops and rerouted nets)")
    kind = sys.argv[1]
    lefs = environment("PICTURE_LEFS").split()
    def_path = readable(environment("PICTURE_DEF"), "DEF")
    png = environment("PICTURE_PNG")
    requested = environment("PICTURE_WIDTH", "2400")
    if not requested.isdigit() or int(requested) < 200:
        fail(f"PICTURE_WIDTH {requested} is no width in pixels of 200 or more")
    width_px = int(requested)
    for path in lefs:
        readable(path, "LEF file")
    if not os.path.isdir(os.path.dirname(os.path.abspath(png))):
        fail(f"no folder for {png}")
    if kind == "pool":
        reports = [readable(environment("PICTURE_SPARE_REPORT"), "spare report")]
    elif kind == "patch":
        reports = [readable(environment("PICTURE_MAP_REPORT"), "mapping report"),
                   readable(environment("PICTURE_CHANGED_NETS"), "changed-net list")]
    else:
        reports = [readable(environment("PICTURE_PLACE_REPORT"), "placement report"),
                   readable(environment("PICTURE_REROUTED_NETS"), "rerouted-net list")]
    before = snapshot([def_path] + reports)

    # Reports, then the layout
    if kind == "pool":
        spare_report = read_spare_report(reports[0])
    elif kind == "patch":
        map_report = read_map_report(reports[0])
        changed = read_changed_nets(reports[1])
        if map_report["changed"] != len(changed):
            fail(f"{reports[0]} counts {map_report['changed']} changed nets and {reports[1]} names {len(changed)}")
    else:
        place_report = read_place_report(reports[0])
        rerouted = read_changed_nets(reports[1])
    macros = read_lef_macros(lefs)
    design = read_def(def_path, macros)
    design["path"] = def_path
    if kind == "pool":
        pool_picture(design, macros, spare_report, reports[0], width_px, png)
    elif kind == "patch":
        patch_picture(design, macros, map_report, reports[0], changed, reports[1], width_px, png)
    else:
        fallback_picture(design, macros, place_report, reports[0], rerouted, reports[1], width_px, png)

    # A stage that rewrote an input meanwhile leaves a picture of no one layout.
    if snapshot(before) != before:
        os.remove(png)
        fail("an input changed while it was read: " + " ".join(path for path in before
                                                                if snapshot([path])[path] != before[path]))


if __name__ == "__main__":
    main()
