#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
import tomllib

CLASSES = ("logic", "scan_flop", "register", "clock_tree", "clock_gate", "hold", "port_buffer",
           "repair_buffer", "tie", "tap", "macro")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
TOLERANCE = 0.001


class Failure(Exception):
    pass


def read_classes(path):
    cells = {}
    areas = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:5] != ["instance", "cell", "class", "group", "clock"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[2] not in CLASSES:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}")
            instance, cell, kind, group, clock, area = fields
            if instance in cells:
                raise Failure(f"{path}:{number}: {instance} listed twice")
            try:
                areas[instance] = float(area)
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}") from None
            cells[instance] = (cell, kind, group, clock)
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells, areas


def read_power(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read {line.strip()!r}") from None
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: not a number in {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6 * max(abs(values[3]), 1e-9):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            if fields[0] in rows:
                raise Failure(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def vt_of(cell):
    match = re.search(r"_(L|R|SL)$", cell)
    return match.group(1) if match else "other"


def main():
    parser = argparse.ArgumentParser(description="Power of each cost centre from sign-off's power per instance.")
    parser.add_argument("classes", help="class file written by cost_centres.tcl")
    parser.add_argument("power", help="sign-off's power per instance (power/instances.tsv)")
    parser.add_argument("--limits", required=True, help="limits file with each macro's stated power (macro_mw)")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same run")
    arguments = parser.parse_args()

    classes, areas = read_classes(arguments.classes)
    power = read_power(arguments.power)
    with open(arguments.limits, "rb") as stream:
        macro_mw = tomllib.load(stream).get("power", {}).get("macro_mw", {})
    with open(arguments.signoff) as stream:
        figures = json.load(stream)["figures"]

    # MATCHING
    # Fill has no class, and taps may be missing on either side, since they draw no power.
    missing = [name for name, (cell, kind, _, _) in classes.items() if name not in power and kind != "tap"]
    extra = [name for name, (cell, _) in power.items()
             if name not in classes and not FILL.match(cell) and not TAP.match(cell)]
    differ = [name for name, (cell, _, _, _) in classes.items() if name in power and power[name][0] != cell]
    for label, names in (("in the class file but not in the power file", missing),
                         ("in the power file but not in the class file", extra),
                         ("with another cell in each file", differ)):
        if names:
            raise Failure(f"{len(names)} instances {label}, such as {', '.join(sorted(names)[:3])}")

    # GROUPS
    groups = {}
    units = {}
    leakage = {}
    macros = {}

    def add(key, values):
        total = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        total[0] += 1
        for index in range(4):
            total[index + 1] += values[index]

    for name, (cell, kind, group, clock) in classes.items():
        if name not in power:
            continue
        values = [value * 1e3 for value in power[name][1]]
        if kind == "macro":
            entry = macros.setdefault(cell, [0, 0.0])
            entry[0] += 1
            entry[1] += values[3]
            continue
        leakage[vt_of(cell)] = leakage.get(vt_of(cell), 0.0) + values[2]
        if kind == "clock_tree":
            add(("clock network", f"tree, {clock} branches"), values)
        elif kind == "clock_gate":
            add(("clock network", "clock gates"), values)
        elif kind in ("scan_flop", "register"):
            title = "scan flops" if kind == "scan_flop" else "other registers"
            add(("registers", f"{title}, {clock} clock"), values)
            entry = units.setdefault(group, [0.0, 0, 0.0, 0, 0.0])
            column = 3 if clock == "gated" else 1
            entry[column] += 1
            entry[column + 1] += values[3]
        elif kind == "logic":
            add(("unit logic", ""), values)
            units.setdefault(group, [0.0, 0, 0.0, 0, 0.0])[0] += values[3]
        elif kind == "hold":
            add(("hold cells", group), values)
        else:
            add((kind.replace("_", " ") + "s", ""), values)

    # REPORT
    cell_total = sum(entry[4] for entry in groups.values())
    print(f"{'group':<18} {'part':<26} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>9} "
          f"{'total_mw':>9} {'share_%':>7} {'per_cell_uw':>11}")
    order = ["clock network", "registers", "unit logic", "hold cells", "port buffers", "repair buffers",
             "ties", "taps"]
    for key in sorted(groups, key=lambda key: (order.index(key[0]) if key[0] in order else len(order), key)):
        count, internal, switching, leak, total = groups[key]
        print(f"{key[0]:<18} {key[1]:<26} {count:>6} {internal:>9.4f} {switching:>9.4f} {leak:>9.5f} "
              f"{total:>9.4f} {100 * total / cell_total:>7.1f} {1e3 * total / count:>11.3f}")
    print(f"{'standard cells':<45} {sum(entry[0] for entry in groups.values()):>6} {'':>29} {cell_total:>9.4f}")
    print()

    print(f"{'unit':<22} {'logic_mw':>9} {'free_regs':>9} {'free_mw':>9} {'gated_regs':>10} {'gated_mw':>9}")
    for unit in sorted(units, key=lambda unit: (unit == "other", unit)):
        logic, free, free_mw, gated, gated_mw = units[unit]
        print(f"{unit:<22} {logic:>9.4f} {free:>9} {free_mw:>9.4f} {gated:>10} {gated_mw:>9.4f}")
    print()

    print("leakage by threshold voltage (standard cells)")
    for flavour in ("L", "R", "SL", "other"):
        if flavour in leakage:
            print(f"  {flavour:<6} {leakage[flavour] * 1e3:>9.3f} uW")
    print()

    # MACROS
    # Sign-off adds each register file's stated power to what its run-time Liberty charges.
    macro_total = 0.0
    print(f"{'macro':<22} {'count':>5} {'liberty_mw':>10} {'stated_mw':>10} {'total_mw':>9}")
    for cell, (count, charged) in sorted(macros.items()):
        if cell not in macro_mw:
            raise Failure(f"no stated power for {cell} in {arguments.limits}")
        stated = count * macro_mw[cell]
        macro_total += charged + stated
        print(f"{cell:<22} {count:>5} {charged:>10.4f} {stated:>10.4f} {charged + stated:>9.4f}")
    print()

    # SIGN-OFF'S FIGURES
    # Sign-off counts placed cells and their area without taps and macros.
    counted = [name for name, (_, kind, _, _) in classes.items() if kind not in ("tap", "macro")]
    overall = cell_total + macro_total
    checks = (("power_mw", overall, "mW", TOLERANCE), ("macro_power_mw", macro_total, "mW", TOLERANCE),
              ("placed_cells", len(counted), "cells", 0.0),
              ("cell_area_um2", sum(areas[name] for name in counted), "um2", 1e-6))
    failed = False
    for key, value, unit, tolerance in checks:
        expected = figures.get(key)
        if expected is None:
            raise Failure(f"{key} missing from {arguments.signoff}")
        ok = abs(value - expected) <= tolerance * abs(expected)
        failed |= not ok
        shown = "11.0f" if unit == "cells" else "11.4f"
        print(f"{'pass' if ok else 'FAIL':<5} {key:<16} classes {value:{shown}} {unit}, "
              f"sign-off {expected:{shown}} {unit}")
    for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw"):
        if key in figures:
            print(f"info  sign-off's {key} {figures[key]:.4f}")
    if failed:
        raise Failure("the classes do not add up to sign-off's figures")


if __name__ == "__main__":
    try:
        main()
    except (Failure, OSError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        sys.exit(1)
