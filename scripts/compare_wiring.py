#!/usr/bin/env python3
import argparse
import re
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_KEYWORDS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "ESTCAP": 1,
                "FIXEDBUMP": 0, "FREQUENCY": 1, "ORIGINAL": 1, "SHIELDNET": 1, "VOLTAGE": 1}
CLOCK_PINS = {"CLK", "wclk", "rclk"}
CLOCK_NAMES = r"^(clknet_|clk_core$|hclk$|clk_core_latency|hclk_latency)"


class ParseError(Exception):
    pass


class Net:
    __slots__ = ("connections", "wiring", "rule", "use")

    def __init__(self):
        self.connections = []
        self.wiring = []
        self.rule = ""
        self.use = ""


def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        return None
    entries = [entry.strip() for entry in match.group(2).split(";")]
    if entries and entries[-1] == "":
        entries.pop()
    if len(entries) != int(match.group(1)):
        raise ParseError(f"{path}: {name} says {match.group(1)}, {len(entries)} read")
    return entries


def number(word, context):
    try:
        return int(word)
    except ValueError:
        raise ParseError(f"{context}: '{word}' is not a number")


# Reads one wire statement from words[index], with '*' resolved against the statement's previous point.
# Returns the statement as text and the index after it.
def statement(words, index, special, context):
    layer = words[index]
    index += 1
    head = [layer]
    if special:
        if index >= len(words):
            raise ParseError(f"{context}: wire on {layer} without a width")
        head.append(str(number(words[index], context)))
        index += 1
        while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
            head.append(f"{words[index + 1]}={words[index + 2]}")
            index += 3
    else:
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            if words[index] == "TAPER":
                head.append("TAPER")
                index += 1
            else:
                head.append(f"{words[index]}={words[index + 1]}")
                index += 2

    elements = []
    last = None
    mask = ""
    while index < len(words) and words[index] not in ("NEW", "+"):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise ParseError(f"{context}: point ( {' '.join(values)} ) not understood")
            if values[0] == "*" or values[1] == "*":
                if last is None:
                    raise ParseError(f"{context}: '*' in the first point of a wire")
            x = last[0] if values[0] == "*" else number(values[0], context)
            y = last[1] if values[1] == "*" else number(values[1], context)
            last = (x, y)
            extension = f":{values[2]}" if len(values) == 3 else ""
            elements.append(f"{mask}({x},{y}{extension})")
            index = close + 1
        elif word == "MASK":
            mask = f"MASK{words[index + 1]}:"
            index += 2
            continue
        elif word == "RECT":
            if words[index + 1] != "(" or words[index + 6] != ")":
                raise ParseError(f"{context}: RECT not understood")
            offsets = ",".join(str(number(value, context)) for value in words[index + 2:index + 6])
            elements.append(f"{mask}RECT({offsets})")
            index += 7
        elif word == "VIRTUAL":
            if words[index + 1] != "(" or words[index + 4] != ")":
                raise ParseError(f"{context}: VIRTUAL not understood")
            x = last[0] if words[index + 2] == "*" else number(words[index + 2], context)
            y = last[1] if words[index + 3] == "*" else number(words[index + 3], context)
            last = (x, y)
            elements.append(f"VIRTUAL({x},{y})")
            index += 5
        elif last is not None and re.match(r"[A-Za-z_]", word):
            via = f"{mask}{word}"
            index += 1
            if index < len(words) and words[index] in ORIENTS:
                via += f"/{words[index]}"
                index += 1
            if special and index < len(words) and words[index] == "DO":
                if words[index + 2] != "BY" or words[index + 4] != "STEP":
                    raise ParseError(f"{context}: via array of {word} not understood")
                array = [words[index + 1], words[index + 3], words[index + 5], words[index + 6]]
                via += "[" + ",".join(str(number(value, context)) for value in array) + "]"
                index += 7
            elements.append(via)
        else:
            raise ParseError(f"{context}: '{word}' not understood in a wire on {layer}")
        mask = ""
    if not elements:
        raise ParseError(f"{context}: wire on {layer} has no points")

    # A path of points alone reads the same both ways.
    if all(element.startswith("(") for element in elements):
        elements = min(elements, elements[::-1])
    return " ".join(head + elements), index


def read_section(entries, special, nets, path):
    for entry in entries:
        try:
            read_entry(entry, special, nets, path)
        except (ValueError, IndexError):
            raise ParseError(f"{path}: net entry not understood: {entry[:80]}")


def read_entry(entry, special, nets, path):
    words = entry.split()
    if len(words) < 2 or words[0] != "-":
        raise ParseError(f"{path}: net entry not understood: {entry[:80]}")
    name = words[1]
    context = f"{path}: net {name}"
    net = nets.setdefault(name, Net())
    tag = "S " if special else ""
    index = 2
    while index < len(words) and words[index] == "(":
        close = words.index(")", index)
        terms = [word for word in words[index + 1:close] if word not in ("+", "SYNTHESIZED")]
        if len(terms) != 2:
            raise ParseError(f"{context}: connection ( {' '.join(words[index + 1:close])} ) not understood")
        net.connections.append((terms[0], terms[1]))
        index = close + 1

    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ParseError(f"{context}: '{' '.join(words[index:index + 4])}' not understood")
        keyword = words[index + 1]
        index += 2
        if keyword in WIRE_STATUS or (special and keyword == "SHIELD"):
            if keyword == "SHIELD":
                tag = f"S SHIELD={words[index]} "
                index += 1
            while True:
                text, index = statement(words, index, special, context)
                net.wiring.append(tag + text)
                if index < len(words) and words[index] == "NEW":
                    index += 1
                    continue
                break
        elif special and keyword in ("RECT", "POLYGON", "VIA"):
            end = index
            while end < len(words) and words[end] != "+":
                end += 1
            shape = " ".join(words[index:end])
            if "*" in shape.split():
                raise ParseError(f"{context}: '*' in + {keyword}")
            net.wiring.append(f"{tag}{keyword} {shape}")
            index = end
        elif keyword == "PROPERTY":
            while index < len(words) and words[index] != "+":
                index += 1
        elif keyword in NET_KEYWORDS:
            arguments = NET_KEYWORDS[keyword]
            if index + arguments > len(words):
                raise ParseError(f"{context}: + {keyword} without its value")
            if keyword == "NONDEFAULTRULE":
                net.rule = words[index]
            if keyword == "USE":
                net.use = words[index]
            index += arguments
        else:
            raise ParseError(f"{context}: + {keyword} not understood")


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")
    nets = {}
    regular = section(text, "NETS", path)
    if regular is None:
        raise ParseError(f"{path}: no NETS section")
    special = section(text, "SPECIALNETS", path)
    read_section(regular, False, nets, path)
    if special is not None:
        read_section(special, True, nets, path)
    return nets


def is_clock(name, net, names):
    return (net.use == "CLOCK" or bool(names.match(name))
            or any(pin in CLOCK_PINS for instance, pin in net.connections if instance != "PIN"))


def main():
    parser = argparse.ArgumentParser(description="Compare the routing of every net of two DEFs.")
    parser.add_argument("def_a", metavar="DEF_A")
    parser.add_argument("def_b", metavar="DEF_B")
    parser.add_argument("--expect", metavar="FILE", help="nets that must differ, one a line, and no others")
    parser.add_argument("--list", metavar="FILE", help="write every differing net here")
    parser.add_argument("--show", type=int, default=30, help="differing nets printed")
    parser.add_argument("--clock-names", default=CLOCK_NAMES, help="regular expression of clock-tree net names")
    args = parser.parse_args()

    expected = None
    try:
        if args.expect:
            with open(args.expect) as stream:
                expected = {line.split("#")[0].strip() for line in stream} - {""}
        nets_a = read_def(args.def_a)
        nets_b = read_def(args.def_b)
    except (OSError, ParseError) as error:
        print(f"wiring: FAIL {error}", file=sys.stderr)
        return 1
    names = re.compile(args.clock_names)

    # DIFFERENCES
    rows = []
    for name in sorted(nets_a.keys() | nets_b.keys()):
        net_a, net_b = nets_a.get(name), nets_b.get(name)
        if net_a is None or net_b is None:
            kind = "only in A" if net_b is None else "only in B"
            detail = f"{len((net_a or net_b).wiring)} wires"
        else:
            wiring_a = sorted(net_a.wiring)
            wiring_b = sorted(net_b.wiring)
            wires = wiring_a != wiring_b or net_a.rule != net_b.rule
            connections = sorted(net_a.connections) != sorted(net_b.connections)
            if not wires and not connections:
                continue
            kind = "wiring and connections" if wires and connections else "wiring" if wires else "connections"
            removed = len(set(wiring_a) - set(wiring_b))
            added = len(set(wiring_b) - set(wiring_a))
            detail = f"{removed} wires only in A, {added} only in B"
            if net_a.rule != net_b.rule:
                detail += f", rule {net_a.rule or 'default'} against {net_b.rule or 'default'}"
        clock = any(is_clock(name, net, names) for net in (net_a, net_b) if net is not None)
        rows.append((name, kind, "clock" if clock else "", detail))

    # REPORT
    special = sum(1 for net in nets_a.values() if any(wire.startswith("S ") for wire in net.wiring))
    print(f"wiring: A {args.def_a}, {len(nets_a)} nets, {sum(len(net.wiring) for net in nets_a.values())} wires")
    print(f"wiring: B {args.def_b}, {len(nets_b)} nets, {sum(len(net.wiring) for net in nets_b.values())} wires")
    counts = {kind: sum(1 for row in rows if row[1] == kind) for kind in
              ("wiring", "connections", "wiring and connections", "only in A", "only in B")}
    clocks = [row[0] for row in rows if row[2]]
    print(f"wiring: {len(rows)} nets differ ({', '.join(f'{kind} {count}' for kind, count in counts.items())}), "
          f"{len(clocks)} of them clock nets; {special} nets of A carry special wiring")
    for name, kind, clock, detail in rows[:args.show]:
        print(f"  {name}  {kind}{'  clock' if clock else ''}  ({detail})")
    if len(rows) > args.show:
        print(f"  ... {len(rows) - args.show} more" + (f" in {args.list}" if args.list else ""))
    if clocks:
        print(f"wiring: clock nets that differ: {' '.join(clocks[:10])}{' ...' if len(clocks) > 10 else ''}")
    if args.list:
        with open(args.list, "w") as stream:
            stream.writelines(f"{name}\t{kind}\t{clock}\t{detail}\n" for name, kind, clock, detail in rows)

    if expected is None:
        return 0
    differing = {row[0] for row in rows}
    unexpected = sorted(differing - expected)
    unchanged = sorted(expected - differing)
    for name in unexpected[:args.show]:
        print(f"  differs but not expected: {name}")
    for name in unchanged[:args.show]:
        print(f"  expected but the same: {name}")
    if unexpected or unchanged:
        print(f"wiring: FAIL {len(unexpected)} nets differ that {args.expect} does not list, "
              f"{len(unchanged)} listed nets are the same")
        return 1
    print(f"wiring: pass, the nets that differ are exactly the {len(expected)} of {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
