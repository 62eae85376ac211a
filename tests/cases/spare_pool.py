#!/usr/bin/env python3
import argparse
import os

ROW = 270
DIE = (80000, 24300)
PITCH = 1512

SPARE_MASTERS = [
    ("INV", "INVx2", ["A"]),
    ("BUF", "BUFx2", ["A"]),
    ("BUFS", "BUFx8", ["A"]),
    ("NAND2", "NAND2x1", ["A", "B"]),
    ("NOR2", "NOR2x1", ["A", "B"]),
    ("AND2", "AND2x2", ["A", "B"]),
    ("OR2", "OR2x2", ["A", "B"]),
    ("AOI21", "AOI21x1", ["A1", "A2", "B"]),
    ("OAI21", "OAI21x1", ["A1", "A2", "B"]),
    ("AOI22", "AOI22x1", ["A1", "A2", "B1", "B2"]),
    ("OAI22", "OAI22x1", ["A1", "A2", "B1", "B2"]),
    ("AO21", "AO21x1", ["A1", "A2", "B"]),
    ("OA21", "OA21x2", ["A1", "A2", "B"]),
    ("AO22", "AO22x1", ["A1", "A2", "B1", "B2"]),
    ("OA22", "OA22x2", ["A1", "A2", "B1", "B2"]),
    ("XOR2", "XOR2x1", ["A", "B"]),
    ("XNOR2", "XNOR2x1", ["A", "B"]),
    ("SDFH", "SDFHx1", []),
]

# Island 1 stands for an island of the bus slave, so its flop takes hclk.
ISLANDS = [("00", 18000, 10800, "clknet_0_clk_core"), ("01", 54000, 10800, "clknet_0_hclk")]

# Each fault, the report's options and the failure that it must print
VARIANTS = {
    "type_missing": ("", "island spare_i01 lacks XOR2"),
    "moved": ("", "island spare_i00 spans 44.9 um"),
    "foreign_tie": ("", "spare_i01_NOR2_0: B not tied in spare_i01"),
    "output_used": ("", "spare_i00_AND2_0: output Y drives net spare_used"),
    "clock_unresolved": ("", "spare_i01_SDFH_0: clock net spare_clock_open unresolved"),
    "truncated": ("", "NETS says"),
}
DISTANCE_CASE = ("--max-distance 15", "u_core.state_reg_0 lies 17.9 um from the nearest full island")


def master(name):
    return f"{name}_ASAP7_75t_R"


def build(variant):
    components = []
    nets = {}

    def connect(net, instance, pin):
        nets.setdefault(net, []).append((instance, pin))

    # CLOCK, SCAN ENABLE AND DESIGN CELLS
    components.append(("clkbuf_0_clk_core", master("BUFx4"), 76000, 2160, "N"))
    connect("clk_core", "PIN", "clk_core")
    connect("clk_core", "clkbuf_0_clk_core", "A")
    connect("clknet_0_clk_core", "clkbuf_0_clk_core", "Y")
    components.append(("clkbuf_0_hclk", master("BUFx4"), 76000, 2700, "N"))
    connect("hclk", "PIN", "hclk")
    connect("hclk", "clkbuf_0_hclk", "A")
    connect("clknet_0_hclk", "clkbuf_0_hclk", "Y")
    components.append(("scan_en_buffer", master("BUFx2"), 76000, 3240, "N"))
    connect("scan_en", "PIN", "scan_en")
    connect("scan_en", "scan_en_buffer", "A")
    connect("scan_en_buffered", "scan_en_buffer", "Y")

    chain = ["PIN", "scan_in"]
    index = 0
    for y in range(1080, DIE[1] - 1080, 6480):
        for x in range(2160, DIE[0] - 3000, 12960):
            flop = f"u_core.state_reg_{index}"
            gate = f"u_core.next_{index}"
            orient = "N" if (y // ROW) % 2 == 0 else "FS"
            components.append((flop, master("SDFHx1"), x, y, orient))
            components.append((gate, master("INVx1"), x + 1620, y, orient))
            connect(f"state_{index}", flop, "QN")
            connect(f"state_{index}", gate, "A")
            connect(f"next_{index}", gate, "Y")
            connect(f"next_{index}", flop, "D")
            connect("clknet_0_hclk" if x > 60000 else "clknet_0_clk_core", flop, "CLK")
            connect("scan_en_buffered", flop, "SE")
            connect(f"chain_{index}", *chain)
            connect(f"chain_{index}", flop, "SI")
            chain = [flop, "QN"]
            index += 1

    # SPARE ISLANDS
    for island, left, bottom, clock in ISLANDS:
        slots = [(left + (slot % 6) * PITCH, bottom + (slot // 6) * ROW) for slot in range(24)]
        ties = {"TIELO_0": "L", "TIELO_1": "L", "TIEHI_0": "H"}
        for (tie, pin), (x, y) in zip(ties.items(), slots[-3:]):
            name = f"spare_i{island}_{tie}"
            components.append((name, master(tie[:-2] + "x1"), x, y, "N" if (y // ROW) % 2 == 0 else "FS"))
            connect(f"{name}_net", name, pin)
        for slot, (kind, cell, inputs) in enumerate(SPARE_MASTERS):
            if variant == "type_missing" and island == "01" and kind == "XOR2":
                continue
            name = f"spare_i{island}_{kind}_0"
            x, y = slots[slot]
            if variant == "moved" and name == "spare_i00_NAND2_0":
                x += 40000
            components.append((name, master(cell), x, y, "N" if (y // ROW) % 2 == 0 else "FS"))
            for number, pin in enumerate(inputs):
                tie = f"spare_i{island}_{['TIELO_0', 'TIELO_1', 'TIEHI_0'][number % 3]}_net"
                if variant == "foreign_tie" and name == "spare_i01_NOR2_0" and pin == "B":
                    tie = "spare_i00_TIEHI_0_net"
                connect(tie, name, pin)
            if variant == "output_used" and name == "spare_i00_AND2_0":
                connect("spare_used", name, "Y")
                connect("spare_used", "u_core.next_0", "A")
                nets["state_0"].remove(("u_core.next_0", "A"))
            if kind == "SDFH":
                connect(f"spare_i{island}_TIELO_0_net", name, "D")
                connect("scan_en_buffered", name, "SE")
                if variant == "clock_unresolved" and island == "01":
                    connect("spare_clock_open", name, "CLK")
                else:
                    connect(clock, name, "CLK")
                connect(f"chain_spare_{island}", *chain)
                connect(f"chain_spare_{island}", name, "SI")
                chain = [name, "QN"]
    connect("chain_out", *chain)
    connect("chain_out", "PIN", "scan_out")
    return components, nets


def write(path, variant):
    components, nets = build(variant)
    lines = ["# Generated by tests/cases/spare_pool.py; do not edit.", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_pool ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]

    lines.append(f"COMPONENTS {len(components)} ;")
    for name, cell, x, y, orient in components:
        lines.append(f"    - {name} {cell} + PLACED ( {x} {y} ) {orient} ;")
    lines.append("END COMPONENTS")

    pins = [("clk_core", "INPUT", "CLOCK"), ("hclk", "INPUT", "CLOCK"), ("scan_en", "INPUT", "SIGNAL"),
            ("scan_in", "INPUT", "SIGNAL"), ("scan_out", "OUTPUT", "SIGNAL")]
    lines.append(f"PINS {len(pins)} ;")
    for number, (name, direction, use) in enumerate(pins):
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE {use}")
        lines.append(f"      + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( {DIE[0]} {4000 + 2000 * number} ) W ;")
    lines.append("END PINS")

    lines.append(f"NETS {len(nets)} ;")
    if variant == "truncated":
        nets = dict(list(nets.items())[:-3])
    for net, connections in nets.items():
        use = "CLOCK" if net.startswith(("clk", "hclk")) else "SIGNAL"
        terms = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
        lines.append(f"    - {net} {terms} + USE {use} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Small DEFs with two spare islands, one good and one for each "
                                                 "fault, and the list of faults.")
    parser.add_argument("--out-dir", default=os.path.dirname(os.path.abspath(__file__)))
    args = parser.parse_args()
    write(os.path.join(args.out_dir, "spare_pool.def"), None)
    faults = [f"spare_pool.def|{DISTANCE_CASE[0]}|{DISTANCE_CASE[1]}"]
    for variant, (options, failure) in VARIANTS.items():
        write(os.path.join(args.out_dir, f"spare_pool_{variant}.def"), variant)
        faults.append(f"spare_pool_{variant}.def|{options}|{failure}")
    with open(os.path.join(args.out_dir, "spare_pool_faults.txt"), "w") as stream:
        stream.write("\n".join(faults) + "\n")


if __name__ == "__main__":
    main()
