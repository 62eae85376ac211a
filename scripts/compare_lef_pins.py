#!/usr/bin/env python3
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# READING
def tokens(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise LefError(error.strerror)
    found = []
    for line in text.splitlines():
        found += line.split("#", 1)[0].split()
    return found


class Reader:
    def __init__(self, path):
        self.words = tokens(path)
        self.place = 0

    def next(self, what):
        if self.place >= len(self.words):
            raise LefError(f"the file ends where {what} was expected")
        self.place += 1
        return self.words[self.place - 1]

    def done(self):
        return self.place >= len(self.words)

    def statement(self, first):
        words = [first]
        while words[-1] != ";":
            words.append(self.next(f"';' after {first}"))
        return words[1:-1]

    def until_end(self, name):
        while True:
            word = self.next(f"END {name}")
            if word == "END" and self.next(f"a name after END") == name:
                return


def number(word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise LefError(f"'{word}' is not a number")


def shape(kind, words):
    if words[:1] == ["MASK"]:
        words = words[2:]
    points = [number(word) for word in words]
    if kind == "RECT":
        if len(points) != 4:
            raise LefError(f"RECT with {len(points)} numbers")
        x1, y1, x2, y2 = points
        points = [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]
    elif len(points) % 2 or len(points) < 6:
        raise LefError(f"{kind} with {len(points)} numbers")
    return kind + " " + " ".join(format(point, "f") for point in points)


def read_port(reader, pin):
    shapes = []
    layer = None
    while True:
        word = reader.next(f"END of a PORT of {pin}")
        if word == "END":
            return sorted(shapes)
        words = reader.statement(word)
        if word == "LAYER":
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{word} before any LAYER in pin {pin}")
            shapes.append(f"{layer} {shape(word, words)}")
        elif word == "VIA":
            shapes.append("VIA " + " ".join(words))


def read_pin(reader, name):
    pin = {"direction": None, "use": None, "ports": []}
    while True:
        word = reader.next(f"END {name}")
        if word == "END":
            if reader.next(f"END {name}") != name:
                raise LefError(f"pin {name} ends with another name")
            pin["ports"].sort()
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(reader, name))
            continue
        words = reader.statement(word)
        if word in ("DIRECTION", "USE"):
            pin[word.lower()] = " ".join(words)


def read_macro(reader, name):
    macro = {"size": None, "origin": "0 0", "class": None, "pins": {}}
    while True:
        word = reader.next(f"END {name}")
        if word == "END":
            if reader.next(f"END {name}") != name:
                raise LefError(f"macro {name} ends with another name")
            return macro
        if word == "PIN":
            pin = reader.next("a pin name")
            if pin in macro["pins"]:
                raise LefError(f"pin {pin} is given twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            while True:
                word = reader.next("END of OBS")
                if word == "END":
                    break
                reader.statement(word)
        else:
            words = reader.statement(word)
            if word == "SIZE":
                if len(words) != 3 or words[1] != "BY":
                    raise LefError("SIZE is not 'x BY y'")
                macro["size"] = f"{number(words[0]):f} BY {number(words[2]):f}"
            elif word == "ORIGIN":
                macro["origin"] = " ".join(format(number(value), "f") for value in words)
            elif word == "CLASS":
                macro["class"] = " ".join(words)


def read_lef(path):
    reader = Reader(path)
    macros = {}
    while not reader.done():
        word = reader.next("a statement")
        if word == "MACRO":
            name = reader.next("a macro name")
            macros[name] = read_macro(reader, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            reader.until_end(word)
        elif word == "SITE":
            reader.until_end(reader.next("a site name"))
        elif word == "END":
            if reader.next("LIBRARY") != "LIBRARY":
                raise LefError("END outside a macro")
        else:
            reader.statement(word)
    if len(macros) != 1:
        raise LefError(f"{len(macros)} macros, where the abstract of one block was expected")
    name, macro = macros.popitem()
    if macro["size"] is None:
        raise LefError(f"macro {name} has no SIZE")
    return name, macro


# COMPARISON
def compare(first, second):
    (first_name, first_macro), (second_name, second_macro) = first, second
    differences = []
    if first_name != second_name:
        differences.append(f"macro: {first_name} against {second_name}")
    for key in ("class", "size", "origin"):
        if first_macro[key] != second_macro[key]:
            differences.append(f"{key}: {first_macro[key]} against {second_macro[key]}")
    first_pins, second_pins = first_macro["pins"], second_macro["pins"]
    if len(first_pins) != len(second_pins):
        differences.append(f"pin count: {len(first_pins)} against {len(second_pins)}")
    for name in sorted(first_pins.keys() | second_pins.keys()):
        if name not in second_pins:
            differences.append(f"pin {name}: only in the first")
            continue
        if name not in first_pins:
            differences.append(f"pin {name}: only in the second")
            continue
        one, other = first_pins[name], second_pins[name]
        for key in ("direction", "use"):
            if one[key] != other[key]:
                differences.append(f"pin {name}: {key} {one[key]} against {other[key]}")
        if one["ports"] != other["ports"]:
            shapes = [sorted(shape for port in pin["ports"] for shape in port) for pin in (one, other)]
            only_first = [shape for shape in shapes[0] if shape not in shapes[1]]
            only_second = [shape for shape in shapes[1] if shape not in shapes[0]]
            if only_first or only_second:
                differences.append(f"pin {name}: shapes {'; '.join(only_first) or 'none'} against {'; '.join(only_second) or 'none'}")
            else:
                differences.append(f"pin {name}: the same shapes in {len(one['ports'])} against {len(other['ports'])} ports")
    return differences


def main(arguments):
    if len(arguments) != 2:
        print("usage: compare_lef_pins.py FIRST.lef SECOND.lef")
        return 2
    read = []
    for path in arguments:
        try:
            read.append(read_lef(path))
        except LefError as error:
            print(f"lef pins: cannot read {path}: {error}")
            return 2
    differences = compare(*read)
    for line in differences:
        print(line)
    name, macro = read[0]
    if differences:
        print(f"lef pins: {len(differences)} differences between {arguments[0]} and {arguments[1]}")
        return 1
    print(f"lef pins: the same {name}, size {macro['size']}, {len(macro['pins'])} pins, in {arguments[0]} and {arguments[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
