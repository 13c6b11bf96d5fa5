#!/usr/bin/env python3
"""Instances and SLVT share of the synthesized netlist, by unit."""

import argparse
import collections
import re
import sys

# Prefixes of the flat RTL paths, the first match counts
UNITS = [
    ("decoder lanes", "u_decoder.g_lane["),
    ("decoder rotator", "u_decoder.u_rotator."),
    ("decoder, other", "u_decoder."),
    ("capture and stress", "u_capture."),
    ("syndrome", "u_syndrome."),
    ("histograms", "u_histogram."),
    ("registers and AXI", "u_regs."),
]
REST = "rest (top, reset synchronizers)"

# Output pins of the kit cells and macros
OUTPUT_PINS = {"Y", "YN", "Q", "QN", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--slvt-limit", type=float, default=32.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    text = open(args.netlist).read()
    module = text[text.index("module "):]

    cells = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(module):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        inputs = []
        for pin, value in CONNECTION.findall(body):
            nets = [net.strip() for net in value.strip("{} ").split(",") if net.strip()]
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
            else:
                inputs.extend(nets)
        cells[name] = (cell, inputs)

    # Named cells carry their unit. Logic cells, whose names are made up,
    # take the unit of the nearest cell that they feed.
    unit = {}
    queue = collections.deque()
    for name in cells:
        found = unit_of(name)
        if found or "." in name:
            unit[name] = found or REST
            queue.append(name)
    while queue:
        name = queue.popleft()
        for net in cells[name][1]:
            driver = drivers.get(net)
            if driver and driver not in unit:
                unit[driver] = unit[name]
                queue.append(driver)

    count = collections.Counter()
    slvt = collections.Counter()
    for name, (cell, _) in cells.items():
        owner = unit.get(name, REST)
        count[owner] += 1
        if cell.endswith("_SL"):
            slvt[owner] += 1

    if not cells:
        sys.exit(f"{args.netlist}: no instances found")

    print(f"{'unit':34} {'instances':>9} {'SLVT':>7} {'share':>7}")
    for owner in [unit for unit, _ in UNITS] + [REST]:
        share = 100.0 * slvt[owner] / count[owner] if count[owner] else 0.0
        print(f"{owner:34} {count[owner]:9d} {slvt[owner]:7d} {share:6.1f}%")
    total = sum(count.values())
    total_slvt = sum(slvt.values())
    share = 100.0 * total_slvt / total
    print(f"{'total':34} {total:9d} {total_slvt:7d} {share:6.1f}%")

    if share > args.slvt_limit:
        sys.exit(f"SLVT share {share:.1f}% is over {args.slvt_limit:.0f}%")


if __name__ == "__main__":
    main()
