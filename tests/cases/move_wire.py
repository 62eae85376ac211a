#!/usr/bin/env python3
import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s+NEW M[2-7] \( )(-?\d+) (-?\d+)( \) \( -?\d+ \* \))\s*$")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one horizontal wire segment of one net moved, "
                                                 "and print the net.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--net", help="net to alter; the first signal net with such a segment otherwise")
    parser.add_argument("--offset", type=int, default=36, help="move in y, DEF units")
    parser.add_argument("--stray", action="store_true", help="leave the segment and add a stray number to it")
    args = parser.parse_args()

    moved = None
    net = None
    in_nets = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and line.startswith("    - "):
                net = line.split()[1]
            match = SEGMENT.match(line) if in_nets and moved is None else None
            if match and (net == args.net or (args.net is None and not net.startswith("clk"))):
                y = int(match.group(3)) + (0 if args.stray else args.offset)
                line = f"{match.group(1)}{match.group(2)} {y}{match.group(4)}{' 17' if args.stray else ''}\n"
                moved = net
            target.write(line)
    if moved is None:
        print("move_wire: no segment to move", file=sys.stderr)
        return 1
    print(moved)
    return 0


if __name__ == "__main__":
    sys.exit(main())
