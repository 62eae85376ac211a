#!/usr/bin/env python3
"""Compare the die and the pins of a DEF with a reference DEF.

Exit 0 when DIEAREA, UNITS and every pin (net, direction, use, layers, shapes, placement) agree, 1 on a
difference, 2 when a file can't be read or parsed.
"""
import re
import sys


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ValueError(f"{path}: UNITS, DIEAREA or PINS missing")
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(2), flags=re.M)[1:]:
        words = " ".join(entry.split())
        if not words.endswith(";"):
            raise ValueError(f"{path}: pin entry not closed: {words[:60]}")
        name = words.split()[0]
        pins[name] = words
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return units.group(1), " ".join(die.group(1).split()), pins


def main():
    if len(sys.argv) != 3:
        print("usage: compare_def_pins.py REFERENCE.def CANDIDATE.def", file=sys.stderr)
        return 2
    try:
        reference = read_def(sys.argv[1])
        candidate = read_def(sys.argv[2])
    except ValueError as error:
        print(f"pins: {error}", file=sys.stderr)
        return 2

    differences = []
    if reference[0] != candidate[0]:
        differences.append(f"units {reference[0]} against {candidate[0]}")
    if reference[1] != candidate[1]:
        differences.append(f"die {reference[1]} against {candidate[1]}")
    for name in sorted(reference[2].keys() - candidate[2].keys()):
        differences.append(f"pin {name} missing")
    for name in sorted(candidate[2].keys() - reference[2].keys()):
        differences.append(f"pin {name} added")
    for name in sorted(reference[2].keys() & candidate[2].keys()):
        if reference[2][name] != candidate[2][name]:
            differences.append(f"pin {name} differs:\n  {reference[2][name]}\n  {candidate[2][name]}")

    for line in differences[:20]:
        print(line)
    if differences:
        print(f"pins: {len(differences)} differences against {sys.argv[1]}")
        return 1
    print(f"pins: die and {len(reference[2])} pins as in {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
