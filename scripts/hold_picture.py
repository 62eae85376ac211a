#!/usr/bin/env python3
import os
import sys

import klayout.db as db

from eco_picture import faint, outline, readable, shown_path
from unit_picture import (DIE_FRAME, MACRO_FILL, MACRO_FRAME, TAP_COLOUR, TEXT_COLOUR, Picture, core_from_rows,
                          draw_legend, draw_scale, environment, fail, is_logic, read_def, read_lef_macros)

# ENDS AND COLOURS
# A chain with ends of more than one kind counts once, at the first kind of this list that it reaches.
HOLD_PREFIX = "hold"
END_KINDS = [
    ("port", "port input registers", "#e0201b", "#6e0b08"),
    ("macro", "register-file inputs", "#1d4fd8", "#0a2270"),
    ("scan", "scan inputs", "#f0a000", "#6a4600"),
    ("other", "other ends", "#1f9e5a", "#0b4a28"),
]
# The few register-file and other ends are drawn last and larger, so the port and scan clusters hide none.
DRAWING_ORDER = ("port", "scan", "other", "macro")
PANELS = [
    ("reference", "release 1.0", "Release 1.0 hand-off"),
    ("revision", "revision B", "Revision B"),
]
CELL_GREY = "#d6d6d6"
CORE_COLOUR = "#a0a0a0"

# A delay cell is some 0.2 x 0.27 um, about one by two pixels at 2400 px, so it gets a square mark of at least
# this many pixels around its centre.
MARK_PX = {"port": 6, "scan": 6, "other": 9, "macro": 9}
TITLE_SCALE = 1.25


# LEF PINS
def read_lef_pins(paths):
    """Direction and use of every signal pin, by macro and pin name."""
    pins = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    pins[macro] = {}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                elif pin is not None and words[0] in ("DIRECTION", "USE") and len(words) > 1:
                    pins[macro][pin][words[0].lower()] = words[1]
    return pins


# CONNECTIVITY
def connect(design, pins):
    """Output nets of every instance and the sinks of every net, with the ports that drive nets."""
    components = design["components"]
    outputs = {}
    sinks = []
    port_nets = []
    for index, (members, is_clock) in enumerate(design["nets"]):
        loads = []
        driven = False
        for instance, pin in members:
            if instance == "PIN":
                continue
            if instance not in components:
                fail(f"a net connects {instance}, which is no component")
            model = components[instance][0]
            pin = pin.replace("\\", "")
            if pin not in pins.get(model, {}):
                fail(f"{instance} has no pin {pin} in the LEF of {model}")
            if pins[model][pin]["direction"] == "OUTPUT":
                outputs.setdefault(instance, []).append(index)
                driven = True
            else:
                loads.append((instance, pin))
        if driven:
            loads.extend(member for member in members if member[0] == "PIN")
        sinks.append(loads)
        # A net that no cell drives is driven by its port; clock nets are left out, as they only reach clock
        # pins.
        if not driven and not is_clock and any(instance == "PIN" for instance, _ in members):
            port_nets.append(index)
    return outputs, sinks, port_nets


def cell_roles(design, macros, pins):
    """Role of every cell: macro, register (a clock pin and a D pin), clocked (clock gates) or logic."""
    roles = {}
    for name, (model, *_) in design["components"].items():
        kind = macros[model]["class"]
        model_pins = pins.get(model, {})
        clocked = any(pin["use"] == "CLOCK" for pin in model_pins.values())
        if kind.startswith("BLOCK"):
            roles[name] = "macro"
        elif clocked and "D" in model_pins:
            roles[name] = "register"
        elif clocked:
            roles[name] = "clocked"
        elif is_logic(kind):
            roles[name] = "logic"
    return roles


def port_registers(outputs, sinks, port_nets, roles):
    """Registers whose D pin lies in the fan-out of an input port, through any logic."""
    registers = set()
    passed = set()
    queue = list(port_nets)
    while queue:
        net = queue.pop()
        for instance, pin in sinks[net]:
            role = roles.get(instance)
            if role == "register" and pin == "D":
                registers.add(instance)
            elif role == "logic" and instance not in passed:
                passed.add(instance)
                queue.extend(outputs.get(instance, ()))
    return registers


def end_kind(start, outputs, sinks, roles, registers):
    """Kind of end that a hold cell's chain repairs, through the hold cells after it; also whether the chain
    has ends of more than one kind."""
    kinds = set()
    seen = {start}
    queue = [start]
    while queue:
        current = queue.pop()
        for net in outputs.get(current, ()):
            for instance, pin in sinks[net]:
                if instance.startswith(HOLD_PREFIX) and roles.get(instance) == "logic":
                    if instance not in seen:
                        seen.add(instance)
                        queue.append(instance)
                elif roles.get(instance) == "macro":
                    kinds.add("macro")
                elif roles.get(instance) == "register" and pin == "SI":
                    kinds.add("scan")
                elif roles.get(instance) == "register" and pin == "D" and instance in registers:
                    kinds.add("port")
                else:
                    kinds.add("other")
    for key, *_ in END_KINDS:
        if key in kinds:
            return key, len(kinds) > 1
    return "other", False


def hold_cells(design, macros, pins, units):
    outputs, sinks, port_nets = connect(design, pins)
    roles = cell_roles(design, macros, pins)
    registers = port_registers(outputs, sinks, port_nets, roles)
    cells = []
    mixed = 0
    for name, place in design["components"].items():
        if not name.startswith(HOLD_PREFIX):
            continue
        signal_pins = {pin for pin, view in pins[place[0]].items() if view["use"] == "SIGNAL"}
        if roles.get(name) != "logic" or signal_pins != {"A", "Y"}:
            fail(f"{name} is of {place[0]}, which is no delay or buffer cell")
        key, is_mixed = end_kind(name, outputs, sinks, roles, registers)
        mixed += is_mixed
        width, height = macros[place[0]]["size"]
        cells.append((name, place[0], key, width * height, outline(place, macros, units)))
    return cells, mixed, len(registers)


def read_design(path, macros, label):
    try:
        return read_def(path, macros)
    except SystemExit as error:
        sys.exit(f"{error.code} (the {label} DEF {path})")


# DRAWING
def draw_panel(picture, design, macros, holds, offset, title, left, right, text_um, unit_per_px):
    """Cells, hold marks, outlines, title and legend of one design, shifted down by offset; returns the
    baseline and end of every legend line."""
    units = design["units"]
    shift = db.Trans(0, offset)
    hold_names = {name for name, *_ in holds}
    counts = {}
    for name, place in design["components"].items():
        if name in hold_names:
            continue
        kind = macros[place[0]]["class"]
        box = shift * outline(place, macros, units)
        if kind.startswith("BLOCK"):
            key = "macro"
        elif is_logic(kind):
            key = "cell"
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            key = "tap"
        elif kind == "CORE SPACER":
            continue
        else:
            fail(f"component {name} is of {place[0]}, whose class {kind or 'none'} is not drawn")
        picture.box(key, box)
        counts[key] = counts.get(key, 0) + 1

    # Hold marks
    for _, _, key, _, box in holds:
        least = round(MARK_PX[key] * unit_per_px)
        centre = (shift * box).center()
        half_width = max(box.width(), least) // 2
        half_height = max(box.height(), least) // 2
        picture.box("hold_" + key, db.Box(centre.x - half_width, centre.y - half_height,
                                          centre.x + half_width, centre.y + half_height))

    # Core and die outlines
    die = shift * design["die"]
    if design["rows"]:
        picture.box("core", shift * core_from_rows(design["rows"]))
    picture.box("die", die)

    # Title above the die
    inner_left, inner_right = left + (die.left - left) // 2, right - (right - die.right) // 2
    picture.text("text", title, inner_left, die.top + round(text_um * 0.9 * units), text_um * TITLE_SCALE)

    # Legend below the die
    by_kind = {}
    for _, _, key, _, _ in holds:
        by_kind[key] = by_kind.get(key, 0) + 1
    hold_entries = [("hold_" + key, f"{label} {by_kind.get(key, 0):,}") for key, label, _, _ in END_KINDS]
    cell_entries = [("cell", f"standard cells {counts.get('cell', 0):,}"),
                    ("macro", f"register files {counts.get('macro', 0)}")]
    if counts.get("tap"):
        cell_entries.append(("tap", "taps"))
    rows = [("hold cells by end", hold_entries), ("other cells", cell_entries)]
    top = die.bottom - round(text_um * 1.2 * units)
    return draw_legend(picture, rows, inner_left, top, inner_right, text_um)


def summary(label, holds, mixed, registers):
    area = sum(cell_area for *_, cell_area, _ in holds)
    by_kind = {}
    by_model = {}
    for _, model, key, _, _ in holds:
        by_kind[key] = by_kind.get(key, 0) + 1
        by_model[model] = by_model.get(model, 0) + 1
    kinds = ", ".join(f"{name} {by_kind.get(key, 0)}" for key, name, _, _ in END_KINDS)
    models = ", ".join(f"{model} {count}" for model, count in sorted(by_model.items()))
    return (f"hold picture: {label} {len(holds)} hold cells, {area:.2f} um2: {kinds} "
            f"({mixed} chains with ends of more than one kind, {registers} registers in the fan-out of input "
            f"ports); {models}")


def main():
    lefs = environment("PICTURE_LEFS").split()
    paths = {"revision": readable(environment("PICTURE_DEF"), "revision B DEF"),
             "reference": readable(environment("PICTURE_REFERENCE_DEF"), "release 1.0 DEF")}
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
    pins = read_lef_pins(lefs)
    designs = {}
    holds = {}
    notes = {}
    for key, label, _ in PANELS:
        designs[key] = read_design(paths[key], macros, label)
        cells, mixed, registers = hold_cells(designs[key], macros, pins, designs[key]["units"])
        holds[key] = cells
        notes[key] = (mixed, registers)
    reference, revision = designs["reference"], designs["revision"]
    if (reference["units"], reference["die"]) != (revision["units"], revision["die"]):
        fail("the two DEFs differ in units or die area")

    units = revision["units"]
    die = revision["die"]
    margin = round(2 * units)
    left, right = die.left - margin, die.right + margin
    unit_per_px = (right - left) / width_px
    text_um = (9 + width_px / 200) * (right - left) / units / width_px

    # Drawing order, from the bottom
    picture = Picture(units)
    picture.layer("tap", faint(TAP_COLOUR, 0.5))
    picture.layer("cell", CELL_GREY)
    picture.layer("macro", MACRO_FILL, MACRO_FRAME, 0, 2)
    styles = {key: (colour, frame) for key, _, colour, frame in END_KINDS}
    for key in DRAWING_ORDER:
        picture.layer("hold_" + key, *styles[key], 0, 1)
    picture.layer("core", CORE_COLOUR, CORE_COLOUR, 1, 1)
    picture.layer("die", DIE_FRAME, DIE_FRAME, 1, 2)
    picture.layer("text", TEXT_COLOUR)

    # Panels, top down
    offset = 0
    lines = []
    for key, _, heading in PANELS:
        area = sum(cell_area for *_, cell_area, _ in holds[key])
        title = (f"{heading} ({shown_path(paths[key])}): {len(holds[key]):,} hold cells, {area:.1f} um2")
        lines = draw_panel(picture, designs[key], macros, holds[key], offset, title, left, right, text_um,
                           unit_per_px)
        panel_bottom = min(y for y, _ in lines)
        offset = panel_bottom - round(text_um * (3.0 + TITLE_SCALE) * units) - die.top
    inner_right = right - margin // 2
    baseline = draw_scale(picture, die, lines, inner_right, text_um)

    frame = db.Box(left, baseline - round(text_um * 0.9 * units), right,
                   die.top + round(text_um * (1.8 + TITLE_SCALE) * units))
    comment = (f"Drawn by scripts/hold_picture.py from {shown_path(paths['reference'])} and "
               f"{shown_path(paths['revision'])}")
    height_px = picture.save(png, width_px, frame, comment)

    print(f"hold picture: {png}, {width_px} x {height_px} px")
    for key, label, _ in PANELS:
        print(summary(label, holds[key], *notes[key]))


if __name__ == "__main__":
    main()
