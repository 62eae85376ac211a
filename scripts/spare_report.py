#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict

SPARE_TYPES = ["INV", "BUF", "BUFS", "NAND2", "NOR2", "AND2", "OR2", "AOI21", "OAI21", "AOI22", "OAI22",
               "AO21", "OA21", "AO22", "OA22", "XOR2", "XNOR2", "SDFH"]
TIE_TYPES = ["TIELO", "TIEHI"]
FLOP_TYPE = "SDFH"
SPARE_NAME = re.compile(r"spare_i(\d\d)_([A-Z0-9]+)_(\d+)$")
MASTER_FAMILY = re.compile(r"([A-Z][A-Z0-9]*?)x")
COMPONENT_KEYWORDS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "WEIGHT", "EEQMASTER", "HALO",
                      "ROUTEHALO", "REGION", "PROPERTY", "MASKSHIFT", "GENERATE"}
CONNECTIONS = re.compile(r"-\s+(\S+)((?:\s*\(\s*[^()]*\))*)\s*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")


class InputError(Exception):
    pass


# LEF MACROS
# Only the macros are read. Everything outside them (sites, layers, vias) is skipped.
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items()
                if direction == "OUTPUT" and use not in ("POWER", "GROUND")]


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            with open(path) as stream:
                lines = stream.readlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        macro = None
        pin = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if macro is None:
                if words[0] == "MACRO":
                    if len(words) != 2:
                        raise InputError(f"{path}:{number}: MACRO line not understood")
                    macro = Macro(words[1])
                continue
            if pin is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] in ("DIRECTION", "USE"):
                    if len(words) < 2:
                        raise InputError(f"{path}:{number}: {words[0]} without a value")
                    direction, use = macro.pins[pin]
                    value = words[1].rstrip(";")
                    macro.pins[pin] = (value, use) if words[0] == "DIRECTION" else (direction, value)
                continue
            if words[0] == "PIN":
                if len(words) != 2:
                    raise InputError(f"{path}:{number}: PIN line not understood")
                pin = words[1]
                macro.pins[pin] = (None, None)
            elif words[0] == "CLASS":
                macro.kind = " ".join(" ".join(words[1:]).rstrip(";").split())
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: SIZE line not understood")
                try:
                    macro.width = float(words[1])
                    macro.height = float(words[3].rstrip(";"))
                except ValueError:
                    raise InputError(f"{path}:{number}: SIZE line not understood")
            elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                if macro.kind is None or macro.width is None:
                    raise InputError(f"{path}: macro {macro.name} has no CLASS or SIZE")
                macros[macro.name] = macro
                macro = None
        if macro is not None:
            raise InputError(f"{path}: ends inside macro {macro.name}")
    return macros


def category(macro):
    if macro.kind.startswith("BLOCK"):
        return "macro"
    if macro.kind in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if macro.kind == "CORE WELLTAP":
        return "tap"
    if macro.kind == "CORE SPACER":
        return "fill"
    if macro.kind.startswith("CORE"):
        return "logic"
    return "other"


# DEF SECTIONS
def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    entries = [entry.strip() for entry in match.group(2).split(";")]
    if entries and entries[-1] == "":
        entries.pop()
    if len(entries) != int(match.group(1)):
        raise InputError(f"{path}: {name} says {match.group(1)}, {len(entries)} read")
    return entries


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS")
    scale = float(units.group(1))

    components = {}
    for entry in section(text, "COMPONENTS", path):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"{path}: component entry not understood: {entry[:80]}")
        status, x, y, orient = "UNPLACED", None, None, None
        index = 3
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words) or words[index + 1] not in COMPONENT_KEYWORDS:
                near = " ".join(words[index:index + 3])
                raise InputError(f"{path}: component {words[1]}: not understood at '{near}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ("PLACED", "FIXED", "COVER"):
                if index + 4 >= len(words) or words[index] != "(" or words[index + 3] != ")":
                    raise InputError(f"{path}: component {words[1]}: placement not understood")
                status = keyword
                x, y = int(words[index + 1]) / scale, int(words[index + 2]) / scale
                orient = words[index + 4]
                index += 5
            while index < len(words) and words[index] != "+":
                index += 1
        components[words[1]] = Component(words[1], words[2], status, x, y, orient)

    ports = {}
    for entry in section(text, "PINS", path):
        name = re.match(r"-\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        if not name:
            raise InputError(f"{path}: pin entry not understood: {entry[:80]}")
        ports[name.group(1)] = direction.group(1) if direction else None

    nets = {}
    pin_net = {}
    for entry in section(text, "NETS", path):
        match = CONNECTIONS.match(entry)
        rest = entry[match.end():] if match else ""
        if not match or (rest and not rest.startswith("+")):
            raise InputError(f"{path}: net entry not understood: {entry[:80]}")
        connections = CONNECTION.findall(match.group(2))
        if len(connections) != match.group(2).count("("):
            raise InputError(f"{path}: net {match.group(1)}: connection not understood")
        nets[match.group(1)] = connections
        for instance, pin in connections:
            pin_net[(instance, pin)] = match.group(1)
    return components, ports, nets, pin_net


# CONNECTIVITY
class Netlist:
    def __init__(self, components, ports, nets, pin_net, macros):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.pin_net = pin_net
        self.macros = macros

    def drivers(self, net):
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin) == "INPUT":
                    found.append((instance, pin))
            elif instance in self.components:
                macro = self.macros[self.components[instance].master]
                if macro.pins.get(pin, (None, None))[0] == "OUTPUT":
                    found.append((instance, pin))
        return found

    # Root net through buffers, inverters and clock gates, and the inversions on the way
    def trace(self, net):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            instance, pin = drivers[0]
            if instance == "PIN":
                return net, inversions
            macro = self.macros[self.components[instance].master]
            inputs = macro.inputs()
            clock_inputs = [name for name in inputs if macro.pins[name][1] == "CLOCK"]
            if len(inputs) == 1:
                follow = inputs[0]
            elif pin == "GCLK" and len(clock_inputs) == 1:
                follow = clock_inputs[0]
            else:
                return None
            if re.match(r"(CK)?INV", macro.name):
                inversions += 1
            net = self.pin_net.get((instance, follow))
            if net is None:
                return None
        return None


def tie_of(netlist, net):
    drivers = netlist.drivers(net)
    if len(drivers) != 1 or drivers[0][0] == "PIN":
        return None
    return drivers[0][0]


def point_to_box(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy), dx + dy


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [bool(rows) and all(re.fullmatch(r"-?[\d.]+", str(row[column])) for row in rows)
               for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if right else str(cell).ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare-cell pool of a final DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lef_files", metavar="LEF", nargs="+")
    parser.add_argument("--max-distance", type=float, default=20.0, help="um, cell centre to a full island")
    parser.add_argument("--max-island-span", type=float, default=20.0, help="um, longer side of an island's box")
    parser.add_argument("--types", nargs="+", default=SPARE_TYPES, help="types that every island must hold")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "hclk"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--report", default="spare_report.txt")
    parser.add_argument("--csv", default="spare_report.csv")
    args = parser.parse_args()

    unknown = sorted(set(args.types) - set(SPARE_TYPES))
    if unknown:
        print(f"spares: unknown types {' '.join(unknown)}", file=sys.stderr)
        return 1
    try:
        macros = read_lef(args.lef_files)
        components, ports, nets, pin_net = read_def(args.def_file)
    except InputError as error:
        print(f"spares: FAIL {error}", file=sys.stderr)
        return 1
    missing = sorted({component.master for component in components.values()} - macros.keys())
    if missing:
        print(f"spares: FAIL masters without a LEF macro: {' '.join(missing[:10])}", file=sys.stderr)
        return 1
    netlist = Netlist(components, ports, nets, pin_net, macros)
    failures = []

    # SPARES AND ISLANDS
    spares = {}
    for component in components.values():
        match = SPARE_NAME.match(component.name)
        if component.name.startswith("spare_") and not match:
            failures.append(f"{component.name} does not follow the spare naming")
            continue
        if not match:
            continue
        island, kind = match.group(1), match.group(2)
        if kind not in SPARE_TYPES and kind not in TIE_TYPES:
            failures.append(f"{component.name}: unknown spare type {kind}")
            continue
        # The master's family must match the name: the strong buffer is a BUF, the rest as named.
        family = MASTER_FAMILY.match(component.master)
        expected = "BUF" if kind == "BUFS" else kind
        if not family or family.group(1) != expected:
            failures.append(f"{component.name} is a {component.master}, not a {expected}")
        if component.status == "UNPLACED":
            failures.append(f"{component.name} is not placed")
            continue
        spares[component.name] = (island, kind)
    if not spares:
        failures.append("no spare cells (spare_iNN_TYPE_k) in the DEF")

    members = defaultdict(list)
    for name, (island, kind) in spares.items():
        members[island].append(name)
    islands = sorted(members)
    boxes = {}
    for island in islands:
        rectangles = []
        for name in members[island]:
            component = components[name]
            macro = macros[component.master]
            width, height = macro.width, macro.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            rectangles.append((component.x, component.y, component.x + width, component.y + height))
        boxes[island] = (min(box[0] for box in rectangles), min(box[1] for box in rectangles),
                         max(box[2] for box in rectangles), max(box[3] for box in rectangles))

    counts = {island: Counter(spares[name][1] for name in members[island]) for island in islands}
    complete = []
    for island in islands:
        lacking = [kind for kind in args.types if counts[island][kind] == 0]
        if lacking:
            failures.append(f"island spare_i{island} lacks {' '.join(lacking)}")
        else:
            complete.append(island)
        # The distance below is taken to an island's box, which stands for its spares only while they lie
        # together, so a stray member fails here.
        box = boxes[island]
        span = max(box[2] - box[0], box[3] - box[1])
        if span > args.max_island_span:
            failures.append(f"island spare_i{island} spans {span:.1f} um, over {args.max_island_span:g} um")

    # TIES, OUTPUTS, CLOCK AND SCAN
    rows = []
    flops = []
    for name in sorted(spares):
        island, kind = spares[name]
        component = components[name]
        macro = macros[component.master]
        problems = []
        clock_net, clock_root = "", ""
        if kind in TIE_TYPES:
            pass
        elif kind == FLOP_TYPE:
            for pin in macro.inputs():
                net = pin_net.get((name, pin))
                if pin == "D":
                    tie = tie_of(netlist, net) if net else None
                    if not tie or spares.get(tie, (None, None))[0] != island or spares[tie][1] not in TIE_TYPES:
                        problems.append(f"D not tied in spare_i{island} (net {net or 'none'})")
                elif pin == "SE":
                    root = netlist.trace(net) if net else None
                    if not root or root[0] != args.scan_enable or root[1] % 2:
                        problems.append(f"SE not on {args.scan_enable} (net {net or 'none'})")
                elif pin == "SI":
                    drivers = netlist.drivers(net) if net else []
                    if len(drivers) != 1 or (drivers[0][0] != "PIN"
                                             and category(macros[components[drivers[0][0]].master]) == "tie"):
                        problems.append(f"SI not in a chain (net {net or 'none'})")
                elif macro.pins[pin][1] == "CLOCK":
                    clock_net = net or "none"
                    root = netlist.trace(net) if net else None
                    clock_root = root[0] if root and root[0] in args.clocks else "unresolved"
                    if clock_root == "unresolved":
                        problems.append(f"clock net {clock_net} unresolved")
                    flops.append((island, name, clock_net, clock_root))
                else:
                    problems.append(f"input {pin} not expected on a spare flop")
        else:
            for pin in macro.inputs():
                net = pin_net.get((name, pin))
                tie = tie_of(netlist, net) if net else None
                if not tie or spares.get(tie, (None, None))[0] != island or spares[tie][1] not in TIE_TYPES:
                    problems.append(f"{pin} not tied in spare_i{island} (net {net or 'none'})")
            for pin in macro.outputs():
                net = pin_net.get((name, pin))
                if net and len(nets[net]) > 1:
                    problems.append(f"output {pin} drives net {net}")
        failures.extend(f"{name}: {problem}" for problem in problems)
        rows.append([f"spare_i{island}", kind, name, component.master, f"{component.x:.3f}", f"{component.y:.3f}",
                     component.orient, clock_net, clock_root, "; ".join(problems)])

    # SHARE OF CELLS AND AREA
    tally = defaultdict(lambda: [0, 0.0])
    spare_tally = [0, 0.0]
    for component in components.values():
        if component.status == "UNPLACED":
            continue
        macro = macros[component.master]
        kind = category(macro)
        tally[kind][0] += 1
        tally[kind][1] += macro.width * macro.height
        if component.name in spares:
            spare_tally[0] += 1
            spare_tally[1] += macro.width * macro.height
    cells = tally["logic"][0] + tally["tie"][0]
    area = tally["logic"][1] + tally["tie"][1]

    # DISTANCE TO A FULL ISLAND
    worst = (0.0, 0.0, None)
    if complete:
        for component in components.values():
            if component.name in spares or component.status == "UNPLACED":
                continue
            macro = macros[component.master]
            if category(macro) not in ("logic", "tie"):
                continue
            width, height = macro.width, macro.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = component.x + width / 2, component.y + height / 2
            nearest = min(point_to_box(x, y, boxes[island]) for island in complete)
            if nearest[0] > worst[0]:
                worst = (nearest[0], nearest[1], component.name)
        if worst[0] > args.max_distance:
            failures.append(f"{worst[2]} lies {worst[0]:.1f} um from the nearest full island, "
                            f"over {args.max_distance:g} um")
    elif spares:
        failures.append("no island holds every type")

    # REPORT
    out = [f"spares: {args.def_file}"]
    out.append(f"{len(spares)} spares in {len(islands)} islands, {len(complete)} holding every type of "
               f"{len(args.types)}")
    out.append("")
    kinds = [kind for kind in SPARE_TYPES + TIE_TYPES if any(counts[island][kind] for island in islands)]
    header = ["island"] + kinds + ["all"]
    body = [[f"spare_i{island}"] + [counts[island][kind] for kind in kinds] + [len(members[island])]
            for island in islands]
    body.append(["all"] + [sum(counts[island][kind] for island in islands) for kind in kinds] + [len(spares)])
    out.extend(table(header, body))
    out.append("")
    out.append("Island boxes (um):")
    out.extend(table(["island", "x0", "y0", "x1", "y1", "spares"],
                     [[f"spare_i{island}"] + [f"{value:.2f}" for value in boxes[island]] + [len(members[island])]
                      for island in islands]))
    out.append("")
    out.append("Spare flops by clock (each flop in the CSV):")
    groups = defaultdict(list)
    for island, name, clock_net, clock_root in flops:
        groups[(island, clock_root)].append(clock_net)
    out.extend(table(["island", "flops", "clock", "CLK nets"],
                     [[f"spare_i{island}", len(group), root, " ".join(sorted(set(group)))]
                      for (island, root), group in sorted(groups.items())]) if flops else ["none"])
    by_clock = Counter(row[3] for row in flops)
    out.append("all: " + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items())))
    out.append("")
    out.append("Placed cells as the DEF lists them (register files, taps and fill/decap counted apart):")
    labels = [("logic", "standard cells"), ("tie", "tie cells"), ("tap", "tap cells"), ("fill", "fill and decap"),
              ("macro", "register files"), ("other", "other")]
    out.extend(table(["kind", "cells", "area um2"],
                     [[label, tally[kind][0], f"{tally[kind][1]:.1f}"] for kind, label in labels if tally[kind][0]]))
    out.append(f"spares: {spare_tally[0]} of {cells} standard and tie cells "
               f"({100 * spare_tally[0] / max(cells, 1):.2f}%), {spare_tally[1]:.1f} of {area:.1f} um2 "
               f"({100 * spare_tally[1] / max(area, 1e-9):.2f}%); taps, fill/decap and register files excluded")
    if worst[2]:
        out.append(f"largest distance to a full island: {worst[0]:.2f} um ({worst[1]:.2f} um Manhattan) "
                   f"from {worst[2]}, limit {args.max_distance:g} um")
    verdict = f"spares: {'FAIL' if failures else 'pass'} ({len(failures)} failures)"
    with open(args.report, "w") as stream:
        stream.write("\n".join(out + [""] + [f"FAIL {failure}" for failure in failures] + [verdict]) + "\n")
    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["island", "type", "instance", "master", "x_um", "y_um", "orient", "clock_net", "clock",
                         "problems"])
        writer.writerows(rows)

    print("\n".join(out + [""]))
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more in {args.report}")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
