#!/usr/bin/env python3
"""Pin plan of a routed block, read from its DEF."""

import argparse
import re
import sys

EDGE_ORDER = ["south", "north", "west", "east", "none"]

# Pin shape corners under each DEF orientation, about the placement point
ORIENT = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    sys.exit(f"pin_plan: {message}")


def statements(lines):
    """DEF statements of the PINS section, each as a list of tokens."""
    tokens = []
    for number, line in lines:
        for token in line.replace("(", " ( ").replace(")", " ) ").split():
            if token == ";":
                yield number, tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        fail(f"statement left open at line {number}")


def read_def(path):
    units = None
    die = None
    section = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    fail(f"line {number}: die area is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                inside = True
                declared = int(words[1])
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif inside:
                section.append((number, line))
    if units is None or die is None or not inside:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    return units, die, declared, section


def parse_pins(section):
    pins = []
    for number, tokens in statements(section):
        if tokens[0] != "-":
            fail(f"line {number}: expected a pin, found {tokens[0]}")
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                fail(f"line {number}: unexpected {tokens[index]} in pin {pin['name']}")
            key = tokens[index + 1]
            index += 2
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = tokens[index]
                index += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                port = {"shapes": [], "at": None}
                pin["ports"].append(port)
            elif key == "LAYER":
                if port is None:
                    port = {"shapes": [], "at": None}
                    pin["ports"].append(port)
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                corners = tokens[index:index + 8]
                try:
                    if [corners[i] for i in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                        raise ValueError
                    x1, y1, x2, y2 = (int(corners[i]) for i in (1, 2, 5, 6))
                except (ValueError, IndexError):
                    fail(f"line {number}: unreadable shape in pin {pin['name']}")
                port["shapes"].append((layer, x1, y1, x2, y2))
                index += 8
            elif key in ("FIXED", "PLACED", "COVER"):
                try:
                    x, y = int(tokens[index + 1]), int(tokens[index + 2])
                except (ValueError, IndexError):
                    fail(f"line {number}: unreadable placement of pin {pin['name']}")
                orient = tokens[index + 4]
                if orient not in ORIENT:
                    fail(f"line {number}: unknown orientation {orient} of pin {pin['name']}")
                if port is None:
                    fail(f"line {number}: pin {pin['name']} is placed before it has a shape")
                port["at"] = (x, y, orient)
                index += 5
            else:
                fail(f"line {number}: unknown keyword {key} in pin {pin['name']}")
        if pin["direction"] is None:
            fail(f"line {number}: pin {pin['name']} has no direction")
        if not pin["ports"] or any(not p["shapes"] or p["at"] is None for p in pin["ports"]):
            fail(f"line {number}: pin {pin['name']} has a port without a shape or a place")
        pins.append(pin)
    return pins


def plan_rows(pins, units, die):
    x0, y0, x1, y1 = die
    rows = []
    for pin in pins:
        for port in pin["ports"]:
            px, py, orient = port["at"]
            for layer, ax, ay, bx, by in port["shapes"]:
                (cx, cy), (dx, dy) = ORIENT[orient](ax, ay), ORIENT[orient](bx, by)
                left, right = sorted((px + cx, px + dx))
                bottom, top = sorted((py + cy, py + dy))
                across, up = right - left, top - bottom
                if left == x0:
                    edge, width, length = "west", up, across
                elif right == x1:
                    edge, width, length = "east", up, across
                elif bottom == y0:
                    edge, width, length = "south", across, up
                elif top == y1:
                    edge, width, length = "north", across, up
                else:
                    edge, width, length = "none", min(across, up), max(across, up)
                rows.append({
                    "name": pin["name"],
                    "direction": pin["direction"].lower(),
                    "edge": edge,
                    "layer": layer,
                    "x": (left + right) / 2 / units,
                    "y": (bottom + top) / 2 / units,
                    "width": width / units,
                    "length": length / units,
                })
    along = {"south": "x", "north": "x", "west": "y", "east": "y", "none": "x"}
    rows.sort(key=lambda row: (EDGE_ORDER.index(row["edge"]), row[along[row["edge"]]], row["name"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    units, die, declared, section = read_def(args.def_file)
    pins = parse_pins(section)
    if len(pins) != declared:
        fail(f"PINS declares {declared} pins, {len(pins)} were read")
    rows = plan_rows(pins, units, die)

    with open(args.out, "w") as out:
        out.write(f"# Pin plan of {args.title or 'the block'}, generated by scripts/pin_plan.py "
                  "from the routed DEF; do not edit\n")
        out.write(f"# Die {die[2] / units:.3f} x {die[3] / units:.3f} um. x and y give the centre of "
                  "each pin shape, width its extent along the edge and length its depth into the "
                  "die (for a supply strap, its narrow and long sides).\n")
        out.write(f"{'name':<24} {'direction':<9} {'edge':<5} {'layer':<5} "
                  f"{'x':>9} {'y':>9} {'width':>8} {'length':>8}\n")
        for row in rows:
            out.write(f"{row['name']:<24} {row['direction']:<9} {row['edge']:<5} {row['layer']:<5} "
                      f"{row['x']:9.3f} {row['y']:9.3f} {row['width']:8.3f} {row['length']:8.3f}\n")

    counts = {}
    for row in rows:
        key = (row["edge"], row["layer"])
        counts[key] = counts.get(key, 0) + 1
    summary = ", ".join(f"{count} {edge} on {layer}" for (edge, layer), count in sorted(
        counts.items(), key=lambda item: EDGE_ORDER.index(item[0][0])))
    print(f"pin_plan: {len(pins)} pins, {len(rows)} shapes ({summary}) -> {args.out}")


if __name__ == "__main__":
    main()
