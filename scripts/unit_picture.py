#!/usr/bin/env python3
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# UNITS, PINS AND COLOURS
# Only registers keep their hierarchical names through synthesis, so every other cell takes the unit of the
# registers and cells it connects to (see attribute_units).
UNITS = [
    ("port0", ("u_port0.",), "port 0", "#2f6db5"),
    ("port1", ("u_port1.",), "port 1", "#e07b28"),
    ("regs", ("u_regs.", "u_rst_core."), "registers", "#3c9a4b"),
    ("col", ("u_col.",), "column codes", "#c0398a"),
    ("ahb", ("u_ahb.", "u_rst_ahb."), "AHB slave", "#7a4fb8"),
]
CLOCK_TREE = ("clock", "clock tree", "#1a1a1a")
UNATTRIBUTED = ("other", "unattributed", "#9a9a9a")
TAP_COLOUR = "#e4e4e4"
MACRO_FILL = "#d8cfb8"
MACRO_FRAME = "#5a5040"
DIE_FRAME = "#303030"
CORE_FRAME = "#a0a0a0"
TEXT_COLOUR = "#202020"

PIN_GROUPS = [
    ("ingress", r"ing[01]_", "ingress", "#0f8a8a"),
    ("egress", r"egr[01]_", "egress", "#b8322a"),
    ("credit", r"crd[01]_return", "credit returns", "#d4a20c"),
    ("column", r"col_code", "column codes", "#c0398a"),
    ("ahb", r"h(addr|burst|mastlock|prot|rdata|ready|readyout|resp|sel|size|trans|wdata|write)\b", "AHB",
     "#7a4fb8"),
    ("clock", r"(clk_core|hclk|rst_core_n|hresetn)\b", "clocks and resets", "#1a1a1a"),
    ("scan", r"scan_", "scan", "#8c8c8c"),
]

# Scan and clock pins tie every unit to its neighbours and to the clock tree, and wide nets (resets, scan
# enable, configuration fan-out) would pull their whole fan-out into one unit, so neither votes.
IGNORED_PINS = {"CLK", "SE", "SI"}
VOTING_FANOUT = 24

PIN_MARK_UM = 2.4
PIN_MARK_MIN_UM = 0.2


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def environment(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        fail(f"{name} is not set")
    return value


# LEF
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and not macros[name]["class"]:
                    macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"LEF macro {name} has no SIZE")
    return macros


# DEF
DEF_SECTIONS = ("COMPONENTS", "PINS", "NETS")


def read_def_statements(path):
    """Yields each statement of the sections above as (section, text), and the header lines that are drawn
    as (keyword, text)."""
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] in DEF_SECTIONS:
                    section = words[0]
                elif words[0] in ("DIEAREA", "UNITS", "ROW"):
                    yield words[0], text
                continue
            if text.startswith("END " + section):
                if statement:
                    fail(f"unterminated statement in {section}: {' '.join(statement)[:80]}")
                section = None
                continue
            if not text:
                continue
            if not statement and not text.startswith("-"):
                fail(f"unexpected line in {section}: {text[:80]}")
            statement.append(text)
            if text.endswith(";"):
                yield section, " ".join(statement)
                statement = []
    if section is not None:
        fail(f"DEF ends inside {section}")


ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}


def placed_box(x, y, orientation, width, height):
    """Box of a component in DEF units: the point is the lower left corner of the rotated outline."""
    if orientation in ("W", "E", "FW", "FE"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def read_def(path, macros):
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": [], "nets": []}
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for section, text in read_def_statements(path):
        words = text.split()
        if section == "UNITS":
            design["units"] = int(words[3])
        elif section == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                fail(f"only a rectangular DIEAREA is drawn: {text}")
            design["die"] = db.Box(*numbers)
        elif section == "ROW":
            design["rows"].append(text)
        elif section == "COMPONENTS":
            name, model = words[1], words[2]
            if model not in macros:
                fail(f"component {name} is of {model}, which no LEF defines")
            status = next((i for i, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
            if status is None:
                fail(f"component {name} is not placed")
            x, y, orientation = int(words[status + 2]), int(words[status + 3]), words[status + 5]
            if orientation not in ORIENTATIONS:
                fail(f"component {name} has orientation {orientation}")
            design["components"][name] = (model, x, y, orientation)
        elif section == "PINS":
            design["pins"].append(parse_pin(words, text))
        elif section == "NETS":
            head = text.split(" + ", 1)[0]
            members = connection.findall(head)
            is_clock = " + USE CLOCK" in text
            design["nets"].append((members, is_clock))
    for key in ("units", "die"):
        if design[key] is None:
            fail(f"DEF has no {key.upper()}")
    if not design["components"]:
        fail("DEF has no components")
    return design


def parse_pin(words, text):
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    pin = {"name": name, "use": use, "box": None}
    if use in ("POWER", "GROUND"):
        return pin
    layer = re.search(r"\+ LAYER \S+ (?:\+ \S+ \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
    if layer is None or place is None:
        fail(f"pin {name} has no placed shape")
    shape = db.Box(*(int(value) for value in layer.groups()))
    transform = db.Trans(int(place.group(1)), int(place.group(2))) * ORIENTATIONS[place.group(3)]
    pin["box"] = transform * shape
    return pin


# UNIT ATTRIBUTION
def attribute_units(design, macros):
    """Unit of every placed cell: by name where it has one, else by a vote of its connected cells."""
    unit_of = {}
    for name in design["components"]:
        for key, prefixes, _, _ in UNITS:
            if name.startswith(prefixes):
                unit_of[name] = key
                break

    clock_members = set()
    neighbours = {}
    for members, is_clock in design["nets"]:
        cells = [(instance, pin) for instance, pin in members if instance != "PIN"]
        if is_clock:
            clock_members.update(instance for instance, _ in cells)
            continue
        voters = [instance for instance, pin in cells if pin not in IGNORED_PINS]
        if len(voters) < 2 or len(voters) > VOTING_FANOUT:
            continue
        weight = 1.0 / (len(voters) - 1)
        for instance in voters:
            links = neighbours.setdefault(instance, [])
            links.extend((other, weight) for other in voters if other != instance)

    # Anonymous cells on clock nets are the tree's buffers and inverters; named clock gates keep their unit.
    for name in clock_members:
        if name in design["components"] and name not in unit_of:
            model = design["components"][name][0]
            if is_logic(macros[model]["class"]):
                unit_of[name] = CLOCK_TREE[0]

    pending = [name for name, (model, *_) in design["components"].items()
               if name not in unit_of and is_logic(macros[model]["class"])]

    # Buffer trees that only drive wide or scan nets (scan enable, resets) follow the majority of their loads,
    # once the narrow nets have given all they can.
    wide = {}
    for members, is_clock in design["nets"]:
        voters = [instance for instance, pin in members if instance != "PIN"]
        scan = any(pin in IGNORED_PINS for _, pin in members)
        if not is_clock and (scan or len(voters) > VOTING_FANOUT):
            for instance in voters:
                wide.setdefault(instance, []).append(voters)
    wide_neighbours = {name: [(other, 1.0) for voters in wide.get(name, ()) for other in voters if other != name]
                       for name in pending}
    while pending:
        left = len(pending)
        pending = spread_units(pending, neighbours, unit_of)
        pending = spread_units(pending, wide_neighbours, unit_of)
        if len(pending) == left:
            break
    for name in pending:
        unit_of[name] = UNATTRIBUTED[0]
    return unit_of


def spread_units(pending, neighbours, unit_of):
    """Gives each pending cell the unit with most votes among its neighbours, repeatedly; returns the rest."""
    while pending:
        decided = {}
        for name in pending:
            votes = {}
            for other, weight in neighbours.get(name, ()):
                key = unit_of.get(other)
                if key is not None and key != CLOCK_TREE[0]:
                    votes[key] = votes.get(key, 0.0) + weight
            if votes:
                decided[name] = max(sorted(votes), key=votes.get)
        if not decided:
            break
        unit_of.update(decided)
        pending = [name for name in pending if name not in decided]
    return pending


def is_logic(kind):
    return kind == "CORE" or kind.startswith(("CORE TIE", "CORE ANTENNA"))


def pin_group(name):
    for key, pattern, _, _ in PIN_GROUPS:
        if re.match(pattern, name):
            return key
    fail(f"pin {name} matches no interface group")


# DRAWING
class Picture:
    """A flat layout of coloured boxes and text, drawn by a LayoutView."""

    def __init__(self, units_per_um):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units_per_um
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.layers = {}

    def layer(self, key, fill, frame=None, pattern=0, width=1):
        if key not in self.layers:
            index = self.layout.layer(len(self.layers) + 1, 0)
            self.layers[key] = index
            self.styles.append((index, fill, frame or fill, pattern, width))
        return self.layers[key]

    def box(self, key, box):
        self.top.shapes(self.layers[key]).insert(box)

    def region(self, key, region):
        self.top.shapes(self.layers[key]).insert(region)

    def text(self, key, string, x, y, height_um, rotate=False):
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, height_um / generator.dheight())
        if rotate:
            region.transform(db.Trans.R90)
        self.region(key, region.moved(x, y))
        return region.bbox()

    def text_width(self, string, height_um):
        generator = db.TextGenerator.default_generator()
        return generator.text(string, self.layout.dbu, height_um / generator.dheight()).bbox().width()

    def save(self, path, width_px, frame, comment):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("bitmap-oversampling", "3")
        view.show_layout(self.layout, False)
        view.clear_layers()
        # The view draws the last entry of its layer list on top.
        for layer_index, fill, frame_colour, pattern, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source_layer_index = layer_index
            node.source_cellview = 0
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame_colour[1:], 16)
            node.dither_pattern = pattern
            node.width = width
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        box = frame.to_dtype(self.layout.dbu)
        height_px = round(width_px * box.height() / box.width())
        view.save_image_with_options(path, width_px, height_px, 0, 3, 0, box, False)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"no picture written to {path}")
        tag_png(path, comment)
        return height_px


def tag_png(path, comment):
    """Adds a Comment text chunk ahead of the PNG's end chunk."""
    with open(path, "rb") as handle:
        data = handle.read()
    end = data.rfind(b"IEND") - 4
    if not data.startswith(b"\x89PNG") or end < 8:
        fail(f"{path} is no PNG")
    body = b"tEXt" + b"Comment\x00" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body) - 4) + body + struct.pack(">I", zlib.crc32(body))
    with open(path, "wb") as handle:
        handle.write(data[:end] + chunk + data[end:])


def draw_legend(picture, rows, left, top, right, text_um):
    """Rows of swatches and labels below the layout; returns the baseline and end of every line."""
    units = 1.0 / picture.layout.dbu
    size = round(text_um * units)
    gap = round(text_um * 0.6 * units)
    spacing = round(text_um * 2.0 * units)
    step = round(text_um * 1.9 * units)
    lines = []
    y = top - size
    for heading, entries in rows:
        picture.text("text", heading, left, y, text_um)
        indent = left + picture.text_width(heading, text_um) + 2 * gap
        x = indent
        for key, label in entries:
            width = size + gap + picture.text_width(label, text_um)
            if x + width > right and x > indent:
                lines.append((y, x - spacing))
                x = indent
                y -= step
            picture.box(key, db.Box(x, y, x + size, y + size))
            picture.text("text", label, x + size + gap, y, text_um)
            x += width + spacing
        lines.append((y, x - spacing))
        y -= step
    return lines


def draw_scale(picture, die, lines, right, text_um):
    """A bar of a round length, at the right of the lowest legend line with room or below them all; returns
    the lowest baseline."""
    units = 1.0 / picture.layout.dbu
    length_um = max(step * 10 ** power for power in range(-1, 4) for step in (1, 2, 5)
                    if step * 10 ** power <= die.width() / units / 6)
    label = f"{length_um:g} um"
    length = round(length_um * units)
    gap = round(text_um * 0.6 * units)
    width = length + gap + picture.text_width(label, text_um)
    room = [baseline for baseline, end in lines if end + 3 * gap + width <= right]
    lowest = min(baseline for baseline, _ in lines)
    baseline = min(room) if room else lowest - round(text_um * 1.9 * units)
    x = right - width
    bar = round(text_um * 0.3 * units)
    tick = round(text_um * 0.8 * units)
    middle = baseline + round(text_um * 0.4 * units)
    picture.box("text", db.Box(x, middle - bar // 2, x + length, middle + bar // 2))
    for tick_x in (x, x + length - bar):
        picture.box("text", db.Box(tick_x, middle - tick // 2, tick_x + bar, middle + tick // 2))
    picture.text("text", label, x + length + gap, baseline, text_um)
    return min(baseline, lowest)


def main():
    lefs = environment("PICTURE_LEFS").split()
    def_path = environment("PICTURE_DEF")
    png = environment("PICTURE_PNG")
    width_px = int(environment("PICTURE_WIDTH", "2400"))

    macros = read_lef_macros(lefs)
    design = read_def(def_path, macros)
    unit_of = attribute_units(design, macros)
    units = design["units"]
    die = design["die"]

    # Drawing order, from the bottom
    picture = Picture(units)
    picture.layer("tap", TAP_COLOUR)
    for key, _, _, colour in UNITS:
        picture.layer(key, colour)
    picture.layer(UNATTRIBUTED[0], UNATTRIBUTED[2])
    picture.layer(CLOCK_TREE[0], CLOCK_TREE[2])
    picture.layer("macro", MACRO_FILL, MACRO_FRAME, 0, 2)
    picture.layer("macro_text", MACRO_FRAME)
    for key, _, _, colour in PIN_GROUPS:
        picture.layer("pin_" + key, colour)
    picture.layer("core", CORE_FRAME, CORE_FRAME, 1, 1)
    picture.layer("die", DIE_FRAME, DIE_FRAME, 1, 2)
    picture.layer("text", TEXT_COLOUR)

    # Cells and macros
    counts = {}
    for name, (model, x, y, orientation) in design["components"].items():
        width, height = macros[model]["size"]
        box = placed_box(x, y, orientation, round(width * units), round(height * units))
        kind = macros[model]["class"]
        if kind.startswith("BLOCK"):
            key = "macro"
            picture.box(key, box)
            label = name.split(".")[-2] if name.count(".") > 1 else name
            label = label.removeprefix("u_")
            text_um = min(0.45 * box.width() / units, 3.0)
            label_width = picture.text_width(label, text_um)
            if label_width < box.height() * 0.8:
                picture.text("macro_text", label, box.center().x + round(text_um * units / 2),
                             box.center().y - label_width // 2, text_um, rotate=True)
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

    # Core and die outlines
    if design["rows"]:
        picture.box("core", core_from_rows(design["rows"]))
    picture.box("die", die)

    # Pin marks outside the die edge
    depth = round(PIN_MARK_UM * units)
    least = round(PIN_MARK_MIN_UM * units)
    pin_counts = {}
    for pin in design["pins"]:
        if pin["box"] is None:
            continue
        key = pin_group(pin["name"])
        pin_counts[key] = pin_counts.get(key, 0) + 1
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
        picture.box("pin_" + key, mark)

    # Legend and scale
    margin = round((PIN_MARK_UM + 2) * units)
    left, right = die.left - margin, die.right + margin
    text_um = (9 + width_px / 200) * (right - left) / units / width_px
    cell_entries = [(key, label) for key, _, label, _ in UNITS if counts.get(key)]
    for key, label, _ in (CLOCK_TREE, UNATTRIBUTED):
        if counts.get(key):
            cell_entries.append((key, label))
    cell_entries.append(("macro", f"register files ({counts.get('macro', 0)})"))
    if counts.get("tap"):
        cell_entries.append(("tap", "taps"))
    pin_entries = [("pin_" + key, label) for key, _, label, _ in PIN_GROUPS if pin_counts.get(key)]
    rows = [("cells", cell_entries), ("pins", pin_entries)]
    inner_left, inner_right = left + margin // 2, right - margin // 2
    top = die.bottom - margin - round(text_um * 0.8 * units)
    lines = draw_legend(picture, rows, inner_left, top, inner_right, text_um)
    baseline = draw_scale(picture, die, lines, inner_right, text_um)

    frame = db.Box(left, baseline - margin // 2, right, die.top + margin)
    comment = f"Drawn by scripts/unit_picture.py from {os.path.basename(def_path)}"
    height_px = picture.save(png, width_px, frame, comment)

    cells = sum(count for key, count in counts.items() if key not in ("macro", "tap", "fill"))
    print(f"unit picture: {png}, {width_px} x {height_px} px")
    print(f"cells {cells}, macros {counts.get('macro', 0)}, taps {counts.get('tap', 0)}, "
          f"fillers {counts.get('fill', 0)} (not drawn)")
    for key, _, label, _ in UNITS:
        print(f"  {label}: {counts.get(key, 0)}")
    for key, label, _ in (CLOCK_TREE, UNATTRIBUTED):
        print(f"  {label}: {counts.get(key, 0)}")
    print("pins: " + ", ".join(f"{label} {pin_counts.get(key, 0)}" for key, _, label, _ in PIN_GROUPS))


def core_from_rows(rows):
    """Outline of the rows; a row's height is the smallest step between rows."""
    core = db.Box()
    heights = set()
    for row in rows:
        words = row.split()
        x, y = int(words[3]), int(words[4])
        count_x, step_x = int(words[7]), int(words[11])
        core += db.Box(x, y, x + count_x * step_x, y)
        heights.add(y)
    ordered = sorted(heights)
    height = min((upper - lower for lower, upper in zip(ordered, ordered[1:])), default=0)
    return db.Box(core.left, core.bottom, core.right, core.top + height)


if __name__ == "__main__":
    main()
