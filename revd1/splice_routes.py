#!/usr/bin/env python3
import argparse
import os
import re
import sys

WIRE_STATUS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class SpliceError(Exception):
    pass


class Entry:
    """One NETS entry: its text, its connections and the character span of its regular wiring."""

    def __init__(self, text, path):
        self.text = text
        words = [(match.group(), match.start(), match.end()) for match in re.finditer(r"\S+", text)]
        if len(words) < 3 or words[0][0] != "-" or words[-1][0] != ";":
            raise SpliceError(f"{path}: net entry not understood: {text.strip()[:80]}")
        self.name = words[1][0]
        self.connections = []
        index = 2
        while index < len(words) and words[index][0] == "(":
            close = index + 1
            while close < len(words) and words[close][0] != ")":
                close += 1
            terms = [word for word, _, _ in words[index + 1:close] if word not in ("+", "SYNTHESIZED")]
            if close == len(words) or len(terms) != 2:
                raise SpliceError(f"{path}: net {self.name}: connection not understood")
            self.connections.append(tuple(terms))
            index = close + 1

        # Wiring runs from '+ ROUTED' (or FIXED, COVER, NOSHIELD) to the next '+' or the closing ';'. Routing
        # points never hold a '+'.
        spans = []
        while index < len(words) - 1:
            if words[index][0] == "+" and words[index + 1][0] in WIRE_STATUS:
                end = index + 2
                while words[end][0] not in ("+", ";"):
                    end += 1
                spans.append((index, end - 1))
                index = end
            else:
                index += 1
        self.routing = None
        if spans:
            for (_, last), (first, _) in zip(spans, spans[1:]):
                if first != last + 1:
                    raise SpliceError(f"{path}: net {self.name}: wiring split by other keywords")
            first, last = spans[0][0], spans[-1][1]
            self.routing = (words[first - 1][2], words[last][2])
            self.words = {word for word, _, _ in words[first:last + 1]}
        self.insert_at = words[-2][2]

    def routing_text(self):
        return "" if self.routing is None else self.text[self.routing[0]:self.routing[1]]

    def with_routing(self, routing):
        if self.routing is None:
            start = end = self.insert_at
        else:
            start, end = self.routing
        return self.text[:start] + routing + self.text[end:]


def read_def(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise SpliceError(f"{path}: {error.strerror}")
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not section:
        raise SpliceError(f"{path}: no NETS section")
    entries = {}
    order = []
    for match in re.finditer(r"^ *- (\S+) .*?;\n", section.group(2), re.M | re.S):
        name = match.group(1)
        if name in entries:
            raise SpliceError(f"{path}: net {name} twice in NETS")
        entries[name] = match.group()
        order.append(name)
    body_length = sum(len(entries[name]) for name in order)
    if len(order) != int(section.group(1)) or body_length != len(section.group(2)):
        raise SpliceError(f"{path}: NETS says {section.group(1)} nets, {len(order)} read")
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.M | re.S)
    via_names = set(re.findall(r"^\s*- (\S+)", vias.group(1), re.M)) if vias else set()
    special = re.search(r"^SPECIALNETS \d+ ;\n.*?^END SPECIALNETS\n", text, re.M | re.S)
    return {"path": path, "text": text, "section": section, "entries": entries, "order": order,
            "vias": via_names, "special": special.group() if special else ""}


def read_list(path):
    try:
        with open(path) as stream:
            names = [line.split("#")[0].strip() for line in stream]
    except OSError as error:
        raise SpliceError(f"{path}: {error.strerror}")
    names = [name for name in names if name]
    if not names:
        raise SpliceError(f"{path}: no net listed")
    return names


def metal_of(routing):
    """Layers that carry wire, and the vias, of a regular wiring text."""
    layers = set()
    vias = set()
    for statement in re.split(r"\+\s+(?:" + "|".join(WIRE_STATUS) + r")\s|\sNEW\s", " " + routing):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        points = 0
        depth = 0
        skip = False
        for word in words[1:]:
            if word == "(":
                depth += 1
                points += 1
            elif word == ")":
                depth -= 1
            elif skip:
                skip = False
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                skip = True
            elif word == "RECT":
                points += 2
            elif depth == 0 and word not in ("TAPER", "VIRTUAL") and re.match(r"[A-Za-z_]", word):
                vias.add(word)
        if points > 1:
            layers.add(words[0])
    return layers, vias


def splice(patched, scratch, changed, start):
    # START AGAINST PATCHED
    # Every net that the list leaves out must reach the router's session exactly as it left the start, and
    # the special nets must be untouched.
    if start is not None:
        if start["special"] != patched["special"]:
            raise SpliceError("SPECIALNETS of the patched DEF differ from the start DEF's")
        differing = [name for name in patched["order"]
                     if name not in changed and start["entries"].get(name) != patched["entries"][name]]
        missing = [name for name in start["order"] if name not in patched["entries"] and name not in changed]
        if differing or missing:
            shown = " ".join((differing + missing)[:10])
            raise SpliceError(f"{len(differing)} unlisted nets differ between the start and the patched DEF, "
                              f"{len(missing)} are gone from the patched DEF: {shown}")

    # SCRATCH ROUTES
    wiring = re.compile(r"\+\s+(" + "|".join(WIRE_STATUS) + r")\s")
    for name in scratch["order"]:
        if name not in changed and wiring.search(scratch["entries"][name]):
            raise SpliceError(f"held net {name} has regular wiring in the scratch DEF")
    entries = {}
    routes = {}
    removed = []
    for name in sorted(changed):
        if name not in patched["entries"] and name not in scratch["entries"]:
            if start is None or name not in start["entries"]:
                raise SpliceError(f"changed net {name} is in none of the DEFs")
            removed.append(name)
            continue
        for design in (patched, scratch):
            if name not in design["entries"]:
                raise SpliceError(f"changed net {name} is missing from {design['path']}")
        old = Entry(patched["entries"][name], patched["path"])
        new = Entry(scratch["entries"][name], scratch["path"])
        if sorted(old.connections) != sorted(new.connections):
            raise SpliceError(f"changed net {name} connects other pins in the scratch DEF")
        if new.routing is None and len(new.connections) > 1:
            raise SpliceError(f"changed net {name} has {len(new.connections)} pins and no wiring")
        unknown = sorted(word for word in (new.words if new.routing else ())
                         if word in scratch["vias"] and word not in patched["vias"])
        if unknown:
            raise SpliceError(f"changed net {name} uses vias that the patched DEF lacks: {' '.join(unknown)}")
        routes[name] = new.routing_text()
        entries[name] = old.with_routing(routes[name])

    # SPLICE
    body = "".join(entries.get(name) or patched["entries"][name] for name in patched["order"])
    text = patched["text"]
    section = patched["section"]
    return text[:section.start(2)] + body + text[section.end(2):], routes, removed


def main():
    parser = argparse.ArgumentParser(description="Replace the wiring of the changed nets of a DEF with the "
                                                 "routes of a scratch DEF.")
    parser.add_argument("--patched", required=True, help="DEF of the patched netlist")
    parser.add_argument("--scratch", required=True, help="DEF written by the routing session")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--start", help="routed DEF before the patch, against which the unlisted nets are held")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        changed = read_list(args.changed)
        if len(set(changed)) != len(changed):
            raise SpliceError(f"{args.changed}: a net is listed twice")
        patched = read_def(args.patched)
        scratch = read_def(args.scratch)
        start = read_def(args.start) if args.start else None
        text, routes, removed = splice(patched, scratch, set(changed), start)
    except SpliceError as error:
        print(f"splice: FAIL {error}", file=sys.stderr)
        return 1

    # Written under a temporary name first, so that a failed run leaves no output behind.
    temporary = args.out + ".part"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, args.out)

    unrouted = sum(1 for routing in routes.values() if not routing)
    print(f"splice: {len(routes)} nets take the scratch wiring ({unrouted} without wire), {len(removed)} listed "
          f"nets are gone, {len(patched['order']) - len(routes)} nets kept as in {args.patched}")
    metal = {name: metal_of(routing) for name, routing in routes.items()}
    for kind, index in (("wire on", 0), ("vias", 1)):
        used = sorted(set().union(*(parts[index] for parts in metal.values())))
        counts = ", ".join(f"{item} {sum(1 for parts in metal.values() if item in parts[index])}" for item in used)
        print(f"splice: nets with {kind}: {counts if used else 'none'}")
    if start is not None:
        print(f"splice: unlisted nets and SPECIALNETS equal to {args.start}")
    print(f"splice: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
