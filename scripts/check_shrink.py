#!/usr/bin/env python3
"""Hold the shrunk layout to the rules of the outline change, against the base."""

import argparse
import re
import sys
from pathlib import Path

# Pins that end a clock tree cell's output
CLOCK_OUTPUTS = {"Y", "GCLK"}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"MISS: no {name} section\nshrink check failed")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not placed:
            raise SystemExit(f"MISS: {match.group(1)} is not placed\nshrink check failed")
        components[match.group(1)] = (match.group(2), int(placed.group(2)), int(placed.group(3)), placed.group(4))
    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        layer = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not placed or not layer:
            raise SystemExit(f"MISS: pin {name.group(1)} has no placed shape\nshrink check failed")
        pins[name.group(1)] = (layer.group(1), int(placed.group(1)), int(placed.group(2)), placed.group(3),
                               tuple(int(v) for v in layer.groups()[1:]))
    clock_nets = {}
    for entry in section(text, "NETS").split(";"):
        if "+ USE CLOCK" not in entry:
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        head = entry.split("+")[0]
        clock_nets[name] = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return units, die, components, pins, clock_nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the base")
    parser.add_argument("--shrunk", required=True, help="final DEF of the shrunk revision")
    parser.add_argument("--movable-from", type=float, default=0.8,
                        help="share of the base die's width west of which nothing may change")
    args = parser.parse_args()

    misses = []
    units, base_die, base_cells, base_pins, base_clocks = read_def(args.base)
    _, die, cells, pins, clocks = read_def(args.shrunk)
    line = base_die[0] + int(args.movable_from * (base_die[2] - base_die[0]))
    cut = base_die[2] - die[2]
    print(f"die {base_die[2] / units:.3f} -> {die[2] / units:.3f} um wide, {cut / units:.3f} um removed; "
          f"cells west of {line / units:.3f} um are held")
    if die[0] != base_die[0] or die[1] != base_die[1] or die[3] != base_die[3]:
        misses.append("the die changed on an edge other than the east one")

    # Pins on the kept edges
    east = sorted((p for p, v in base_pins.items() if v[1] + v[4][2] == base_die[2]), key=lambda p: base_pins[p][2])
    kept = [p for p in base_pins if p not in east]
    changed = [p for p in kept if pins.get(p) != base_pins[p]]
    for name in changed[:10]:
        misses.append(f"pin {name} changed: {base_pins[name]} -> {pins.get(name)}")
    print(f"{len(kept)} pins on the north, south and west edges: {len(changed)} changed")

    # East pins: same order, layer, y and spacing, on the new edge
    shrunk_east = sorted((p for p, v in pins.items() if v[1] + v[4][2] == die[2]), key=lambda p: pins[p][2])
    if shrunk_east != east:
        misses.append(f"east pins {shrunk_east} on the new edge, base order {east}")
    for name in east:
        base, new = base_pins[name], pins.get(name)
        if new is None:
            continue
        if new[0] != base[0]:
            misses.append(f"pin {name} moved from {base[0]} to {new[0]}")
        if new[2] != base[2] or new[3] != base[3] or new[4] != base[4]:
            misses.append(f"pin {name} changed its y, orientation or shape")
        if new[1] != base[1] - cut:
            misses.append(f"pin {name} at x = {new[1] / units:.3f} um, not on the new edge")
    base_steps = [base_pins[b][2] - base_pins[a][2] for a, b in zip(east, east[1:])]
    steps = [pins[b][2] - pins[a][2] for a, b in zip(shrunk_east, shrunk_east[1:])]
    if steps != base_steps:
        misses.append(f"east pin spacing {steps}, base {base_steps}")
    print(f"east pins {', '.join(east)}: moved {cut / units:.3f} um west, spacing "
          f"{', '.join(f'{s / units:.3f}' for s in steps)} um")

    # Instances west of the eastern fifth
    west = [name for name, cell in base_cells.items() if cell[1] < line]
    moved = [name for name in west if cells.get(name) != base_cells[name]]
    for name in moved[:10]:
        misses.append(f"{name} changed west of the line: {base_cells[name]} -> {cells.get(name)}")
    if len(moved) > 10:
        misses.append(f"{len(moved) - 10} more changed instances west of the line")
    east_cells = [name for name, cell in base_cells.items() if cell[1] >= line]
    east_moved = sum(1 for name in east_cells if name in cells and cells[name] != base_cells[name])
    removed = sum(1 for name in east_cells if name not in cells)
    added = sum(1 for name in cells if name not in base_cells)
    print(f"{len(west)} instances west of the line: {len(moved)} moved, resized or removed; "
          f"east of it {east_moved} changed, {removed} removed (taps and fill), {added} added")

    # Clock tree cells whose sinks all stayed
    kept_buffers = 0
    repaired = 0
    for net, connections in base_clocks.items():
        drivers = [inst for inst, pin in connections if pin in CLOCK_OUTPUTS and inst in base_cells]
        sinks = [inst for inst, pin in connections if inst not in drivers and inst != "PIN"]
        if any(cells.get(inst) != base_cells.get(inst) for inst in sinks):
            repaired += 1
            continue
        for driver in drivers:
            kept_buffers += 1
            if cells.get(driver) != base_cells[driver]:
                misses.append(f"clock cell {driver} changed though its sinks stayed")
            if clocks.get(net) != connections:
                misses.append(f"clock net {net} was reconnected though its sinks stayed")
    print(f"{kept_buffers} clock tree cells whose sinks all stayed; "
          f"{repaired} clock nets with a moved sink")
    if not kept_buffers:
        misses.append("no clock tree cell found in the base")

    for miss in misses:
        print(f"MISS: {miss}")
    print("shrink check " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
