#!/usr/bin/env python3
"""Compare a layout step's DEF with the one it started from."""

import argparse
import os
import re
import sys
from bisect import bisect_left
from collections import Counter, defaultdict
from pathlib import Path

FILLER = re.compile(r"^(FILLER|DECAP)")
SPARE_GROUP = "NAND2x1:2 NOR2x1:2 INVx2:2 AOI22x1 OAI22x1 XOR2x1 BUFx4f SDFHx1 TIELOx1 TIEHIx1"
MIRROR = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
LIST_KINDS = ("added", "removed", "resized", "moved", "rewired")


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"MISS: no {name} section\nDEF comparison failed")
    return int(match.group(1)), match.group(2)


def counted(path, name, declared, found):
    if declared != found:
        raise SystemExit(f"MISS: {path} declares {declared} {name} and {found} were read\nDEF comparison failed")


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        self.units = int(units.group(1)) if units else None
        self.rows = [(site, int(x), int(y), orient, int(count), int(step)) for site, x, y, orient, count, step in
                     re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

        declared, body = section(text, "COMPONENTS")
        self.components = {}
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
            if not placed:
                raise SystemExit(f"MISS: {match.group(1)} is not placed\nDEF comparison failed")
            self.components[match.group(1)] = (match.group(2), placed.group(2), placed.group(3), placed.group(4))
        counted(path, "components", declared, len(self.components))

        declared, body = section(text, "NETS")
        self.nets = {}
        self.net_pins = {}
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            net = match.group(2)
            split = net.find("+ ROUTED")
            connections = re.findall(r"\(\s*(\S+\s+\S+)\s*\)", net if split < 0 else net[:split])
            routes = " ".join(net[split:].split()) if split >= 0 else ""
            self.nets[match.group(1)] = (" ".join(sorted(connections)), routes)
            self.net_pins[match.group(1)] = [tuple(pair.split()) for pair in connections]
        counted(path, "nets", declared, len(self.nets))

        declared, body = section(text, "PINS")
        self.pins = {}
        for entry in body.split(";"):
            match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
            if match:
                self.pins[match.group(1)] = " ".join(match.group(2).split())
        counted(path, "pins", declared, len(self.pins))

    def connections(self):
        """Net of every cell pin, with the block's ports under PIN."""
        cells = defaultdict(dict)
        for net, pairs in self.net_pins.items():
            for cell, pin in pairs:
                cells[cell][pin] = net
        return cells


class Library:
    def __init__(self, lef_dir):
        self.sizes = {}
        self.directions = {}
        files = sorted(Path(lef_dir).glob("*.lef"))
        if not files:
            raise SystemExit(f"MISS: no LEF in {lef_dir}\nDEF comparison failed")
        for lef in files:
            text = lef.read_text()
            for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
                size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
                if size:
                    self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                self.directions[name] = dict(re.findall(r"^\s*PIN (\S+)\s+DIRECTION (\w+)", body, re.M))

    def box(self, component, units):
        master, x, y, orient = component
        width, height = self.sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x), int(y)
        return (x, y, x + round(width * units), y + round(height * units))

    def pins(self, master, direction):
        return sorted(pin for pin, kind in self.directions.get(master, {}).items() if kind == direction)


class Changes:
    """The step's lists: cells by kind, fill taken out and put back, and nets."""

    def __init__(self, paths):
        self.cells = set()
        self.nets = set()
        self.records = defaultdict(dict)
        self.unread = []
        for path in paths:
            for number, line in enumerate(Path(path).read_text().splitlines(), 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                kind = words[0] if len(words) > 1 else None
                if kind == "net":
                    self.nets.add(words[1])
                elif kind in LIST_KINDS:
                    self.cells.add(words[1])
                    self.records[kind][words[1]] = words[2:]
                elif kind in ("fill_removed", "fill_added"):
                    self.records[kind][words[1]] = words[2:]
                else:
                    self.cells.add(words[0])
                    self.unread.append(f"{path}:{number}: '{line.strip()}'")

    def respell(self, cells, nets):
        """Take the layout's spelling of each name, which escapes brackets where a list may not."""
        plain = lambda name: name.replace("\\", "")
        cell_spelling = {plain(name): name for name in cells}
        net_spelling = {plain(name): name for name in nets}
        for kind, records in self.records.items():
            self.records[kind] = {cell_spelling.get(plain(name), name): words for name, words in records.items()}
        self.nets = {net_spelling.get(plain(name), name) for name in self.nets}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bounding(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def union(spans):
    merged = []
    for start, end in sorted(spans):
        if merged and start <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], end)
        else:
            merged.append([start, end])
    return merged


def uncovered(covered_before, covered_after):
    """Stretches covered before and not after."""
    lost = []
    for start, end in covered_before:
        position = start
        for other_start, other_end in covered_after:
            if other_end <= position or other_start >= end:
                continue
            if other_start > position:
                lost.append((position, other_start))
            position = max(position, other_end)
        if position < end:
            lost.append((position, end))
    return lost


def row_index(layout, library, row_ys):
    index = defaultdict(list)
    for name, component in layout.components.items():
        box = library.box(component, layout.units)
        row = bisect_left(row_ys, box[1])
        while row < len(row_ys) and row_ys[row] < box[3]:
            index[row_ys[row]].append((box[0], box[2], name))
            row += 1
    return index


def um(value, units):
    return f"{value / units:.3f}"


def to_units(words, units):
    """Places in um, as database units, or None where a word is no number."""
    try:
        return tuple(round(float(word) * units) for word in words)
    except ValueError:
        return None


def judge_spares(before, after, changes, library, args, differences):
    faults = []
    units = after.units
    added, removed, changed, new_nets, lost_nets, reconnected, rerouted = differences
    if units is None or units != before.units:
        return ["the two layouts lack UNITS DISTANCE MICRONS or differ in it"]
    if before.rows != after.rows:
        faults.append("the rows differ from the start's")
    missing = sorted({c[0] for c in list(before.components.values()) + list(after.components.values())}
                     - set(library.sizes))
    if missing:
        return faults + [f"no LEF size for {', '.join(missing)}"]

    # Start cells
    for name in removed:
        if not FILLER.match(before.components[name][0]):
            faults.append(f"start cell {name} was removed")
    for name in changed:
        old, new = before.components[name], after.components[name]
        if not (FILLER.match(old[0]) and FILLER.match(new[0])):
            faults.append(f"start cell {name} changed: {' '.join(old)} -> {' '.join(new)}")
    fill_out = sorted(n for n in removed + changed if FILLER.match(before.components[n][0]))
    fill_in = sorted(n for n in added + changed if FILLER.match(after.components[n][0]))

    # Spare cells and their groups
    composition = Counter()
    for word in args.spare_group.split():
        cell, _, count = word.partition(":")
        composition[cell + args.spare_library] += int(count or 1)
    listed = changes.records["added"]
    for name in added:
        master = after.components[name][0]
        if FILLER.match(master):
            continue
        if not name.startswith(args.spare_prefix):
            faults.append(f"added cell {name} ({master}) is not a spare")
        elif name not in listed:
            faults.append(f"spare {name} is not on the list")
    groups = defaultdict(list)
    for name, words in sorted(listed.items()):
        if len(words) != 4:
            faults.append(f"list line of {name} is not 'added <name> <master> <x_um> <y_um> <group>'")
            continue
        master, x, y, group = words
        if name not in added:
            faults.append(f"listed spare {name} is not a new cell of the layout")
            continue
        component = after.components[name]
        if component[0] != master:
            faults.append(f"spare {name} is a {component[0]}, listed as {master}")
        place = to_units((x, y), units)
        if place is None:
            faults.append(f"list line of {name} has no place in um")
        elif place != (int(component[1]), int(component[2])):
            faults.append(f"spare {name} stands at ({component[1]} {component[2]}), listed at ({x} {y}) um")
        stem = group if group.startswith(args.spare_prefix) else args.spare_prefix + group
        if not name.startswith(f"{stem}_"):
            faults.append(f"spare {name} is listed in group {group}")
        groups[group].append(name)
    if not groups:
        faults.append("no spare group was added")
    for group, names in sorted(groups.items()):
        found = Counter(after.components[name][0] for name in names)
        if found != composition:
            extra = ", ".join(f"{count} {master}" for master, count in sorted((found - composition).items()))
            short = ", ".join(f"{count} {master}" for master, count in sorted((composition - found).items()))
            faults.append(f"group {group} is not a spare group: {extra or 'nothing'} too many, "
                          f"{short or 'nothing'} missing")

    # New cells on the rows' sites
    rows_at = defaultdict(list)
    for site, x, y, orient, count, step in after.rows:
        rows_at[y].append((x, x + count * step, step, orient))
    spares = [name for names in groups.values() for name in names]
    for name in spares + fill_in:
        component = after.components[name]
        box = library.box(component, units)
        if not any(start <= box[0] and box[2] <= end and (box[0] - start) % step == 0
                   and component[3] in (orient, MIRROR.get(orient))
                   for start, end, step, orient in rows_at.get(box[1], [])):
            faults.append(f"{name} is off the rows' sites at ({component[1]} {component[2]}) {component[3]}")

    # Tie nets: every spare input on the group's TIELO output, every other output open
    connections = after.connections()
    tie_nets = set()
    for group, names in sorted(groups.items()):
        ties = [name for name in names if after.components[name][0].startswith("TIELO")]
        if len(ties) != 1:
            continue
        tie_output = library.pins(after.components[ties[0]][0], "OUTPUT")
        tie_net = connections.get(ties[0], {}).get(tie_output[0]) if tie_output else None
        if tie_net is None:
            faults.append(f"tie cell {ties[0]} of group {group} drives no net")
            continue
        tie_nets.add(tie_net)
        for name in names:
            if name == ties[0]:
                continue
            master = after.components[name][0]
            for pin in library.pins(master, "INPUT"):
                net = connections.get(name, {}).get(pin)
                if net != tie_net:
                    faults.append(f"spare {name} input {pin} is on {net or 'no net'}, not on the tie net {tie_net}")
            for pin in library.pins(master, "OUTPUT"):
                net = connections.get(name, {}).get(pin)
                if net is not None:
                    faults.append(f"spare {name} output {pin} drives {net}")
        for cell, pin in after.net_pins[tie_net]:
            if cell not in names:
                faults.append(f"tie net {tie_net} of group {group} reaches {cell} {pin}")

    # Fill may come out only where it overlaps a group's box, the bounding box
    # of the group's cells. The group's region is the bounding box of its box
    # and of that fill, and fill may go back only inside the regions.
    group_boxes = {group: bounding([library.box(after.components[n], units) for n in names])
                   for group, names in groups.items()}
    regions = {group: box for group, box in group_boxes.items()}
    for name in fill_out:
        box = library.box(before.components[name], units)
        owners = [group for group, group_box in group_boxes.items() if overlaps(box, group_box)]
        if not owners:
            faults.append(f"fill {name} was removed away from every spare group")
        for group in owners:
            regions[group] = bounding([regions[group], box])
    # Neighbouring groups can share a stretch of fill, so a cell put back may
    # reach from one region into the next.
    for name in fill_in:
        box = library.box(after.components[name], units)
        spans = union([(region[0], region[2]) for region in regions.values()
                       if region[1] <= box[1] and box[3] <= region[3]])
        if not any(start <= box[0] and box[2] <= end for start, end in spans):
            faults.append(f"fill {name} was added outside the groups' regions")

    # Fill lists against the layout
    taken = changes.records["fill_removed"]
    put = changes.records["fill_added"]
    for name in fill_out:
        if name not in taken:
            faults.append(f"fill {name} was removed and is not on the fill list")
        elif taken[name] != [before.components[name][0]]:
            faults.append(f"fill {name} ({before.components[name][0]}) is listed as removed {' '.join(taken[name])}")
    for name in fill_in:
        master, x, y, _ = after.components[name]
        expected = [master, f"{int(x) / units:.3f}", f"{int(y) / units:.3f}"]
        words = put.get(name)
        if words is None:
            faults.append(f"fill {name} was added and is not on the fill list")
        elif len(words) != 3 or words[0] != master or to_units(words[1:], units) != (int(x), int(y)):
            faults.append(f"fill {name} ({' '.join(expected)}) is listed as added {' '.join(words)}")
    for name in sorted(set(taken) - set(fill_out)):
        faults.append(f"fill {name} is listed as removed and was not")
    for name in sorted(set(put) - set(fill_in)):
        faults.append(f"fill {name} is listed as added and was not")

    # Sites of every region: no overlaps, and nothing left empty that was filled
    row_ys = sorted({y for _, _, y, _, _, _ in after.rows})
    before_rows = row_index(before, library, row_ys)
    after_rows = row_index(after, library, row_ys)
    reported = set()
    for group, region in sorted(regions.items()):
        for y in row_ys[bisect_left(row_ys, region[1]):bisect_left(row_ys, region[3])]:
            clip = lambda spans: [(max(a, region[0]), min(b, region[2]), name) for a, b, name in spans
                                  if a < region[2] and b > region[0]]
            spans = sorted(clip(after_rows[y]))
            for first, second in zip(spans, spans[1:]):
                if second[0] < first[1] and (first[2], second[2]) not in reported:
                    reported.add((first[2], second[2]))
                    faults.append(f"{first[2]} and {second[2]} overlap in the row at y = {um(y, units)} um")
            covered_before = union([(a, b) for a, b, _ in clip(before_rows[y])])
            covered_after = union([(a, b) for a, b, _ in spans])
            for start, end in uncovered(covered_before, covered_after):
                if (y, start) not in reported:
                    reported.add((y, start))
                    faults.append(f"sites from x = {um(start, units)} to {um(end, units)} um in the row at "
                                  f"y = {um(y, units)} um were filled at the start and are empty now")

    # Nets: the start's keep their pins, and the new ones are the groups' tie nets
    for name in lost_nets:
        faults.append(f"start net {name} was removed")
    for name in reconnected:
        faults.append(f"start net {name} changed its pins")
    for name in new_nets:
        if name not in tie_nets:
            faults.append(f"new net {name} is no group's tie net")
    if not args.cells_only:
        for name in sorted(set(new_nets + rerouted)):
            if name not in changes.nets:
                faults.append(f"net {name} differs but is not the step's")

    print(f"spares: {len(spares)} cells in {len(groups)} groups; fill: {len(fill_out)} removed, {len(fill_in)} added")
    for group, region in sorted(regions.items()):
        box = group_boxes[group]
        print(f"  group {group}: {len(groups[group])} cells in ({um(box[0], units)} {um(box[1], units)}) "
              f"({um(box[2], units)} {um(box[3], units)}), fill region ({um(region[0], units)} "
              f"{um(region[1], units)}) ({um(region[2], units)} {um(region[3], units)}) um")
    return faults


def judge_metal(before, after, changes, library, args, differences):
    faults = []
    added, removed, changed, new_nets, lost_nets, reconnected, rerouted = differences
    for name in added:
        faults.append(f"cell {name} ({after.components[name][0]}) was added")
    for name in removed:
        faults.append(f"cell {name} ({before.components[name][0]}) was removed")
    for name in changed:
        old, new = before.components[name], after.components[name]
        kind = "resized" if old[0] != new[0] else "moved"
        faults.append(f"cell {name} was {kind}: {' '.join(old)} -> {' '.join(new)}")
    for kind in ("added", "removed", "resized", "moved", "fill_removed", "fill_added"):
        for name in sorted(changes.records[kind]):
            faults.append(f"the list has '{kind} {name}', which a metal-only change does not make")

    # Connections of every cell against the list of rewired cells
    old_connections = before.connections()
    new_connections = after.connections()
    rewired = changes.records["rewired"]
    start_pins = set(args.start_pins.split(","))
    differing = set()
    for name in sorted(set(old_connections) | set(new_connections)):
        old, new = old_connections.get(name, {}), new_connections.get(name, {})
        pins = sorted(pin for pin in set(old) | set(new) if old.get(pin) != new.get(pin))
        if not pins:
            continue
        if name == "PIN":
            for pin in pins:
                faults.append(f"port {pin} moved from net {old.get(pin)} to net {new.get(pin)}")
            continue
        differing.add(name)
        if name not in rewired:
            faults.append(f"cell {name} changed its connections ({', '.join(pins)}) "
                          f"but is not on the list as rewired")
        if not name.startswith(args.spare_prefix) and set(pins) - start_pins:
            faults.append(f"start cell {name} changed pins {', '.join(sorted(set(pins) - start_pins))}, "
                          f"and only {', '.join(sorted(start_pins))} may change")
    if not differing:
        faults.append("no cell was rewired")
    for name, words in sorted(rewired.items()):
        if len(words) < 2:
            faults.append(f"list line of {name} is not 'rewired <cell> <master> <function>'")
        elif name not in after.components:
            faults.append(f"rewired cell {name} is not in the layout")
        elif words[0] != after.components[name][0]:
            faults.append(f"rewired cell {name} is a {after.components[name][0]}, listed as {words[0]}")
        if name not in differing:
            faults.append(f"cell {name} is listed as rewired and its connections are as before")

    # No spare input left open
    for name, component in sorted(after.components.items()):
        if name.startswith(args.spare_prefix) and not FILLER.match(component[0]):
            if component[0] not in library.directions:
                faults.append(f"no LEF pins for {component[0]} of {name}")
                continue
            for pin in library.pins(component[0], "INPUT"):
                if pin not in new_connections.get(name, {}):
                    faults.append(f"spare {name} input {pin} is on no net")

    if not args.cells_only:
        for name in sorted(set(new_nets + lost_nets + reconnected + rerouted)):
            if name not in changes.nets:
                faults.append(f"net {name} differs but is not the step's")
    listed_only = sorted(changes.nets - set(new_nets + lost_nets + reconnected + rerouted))
    print(f"rewired: {len(differing)} cells changed their connections, {len(rewired)} listed; "
          f"{len(listed_only)} listed nets are as before")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--cells", required=True, nargs="+",
                        help="the step's lists of added, removed or resized cells and rerouted nets")
    parser.add_argument("--cells-only", action="store_true",
                        help="judge cells and pins, and only list the nets that differ")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--spares", action="store_true",
                      help="judge a spare-cell change: spare groups added in fill, nothing else moved")
    mode.add_argument("--metal-only", action="store_true",
                      help="judge a metal-only change: no cell added, removed, moved or resized")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-group", default=SPARE_GROUP,
                        help="cells of a spare group, as CELL or CELL:COUNT")
    parser.add_argument("--spare-library", default="_ASAP7_75t_L", help="suffix of the spare cells' masters")
    parser.add_argument("--start-pins", default="D",
                        help="pins of start cells that a metal-only change may reconnect (comma-separated)")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    before = Layout(args.before)
    after = Layout(args.after)
    before_cells, before_nets, before_pins = before.components, before.nets, before.pins
    after_cells, after_nets, after_pins = after.components, after.nets, after.pins
    changes = Changes(args.cells)

    # Cells
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    changed = sorted(name for name in set(before_cells) & set(after_cells)
                     if before_cells[name] != after_cells[name])
    logic = lambda names: [name for name in names if not FILLER.match(name)]
    print(f"cells: {len(logic(added))} added, {len(logic(removed))} removed, "
          f"{len(logic(changed))} changed in master or place (fill cells: {len(added) - len(logic(added))} added, "
          f"{len(removed) - len(logic(removed))} removed, {len(changed) - len(logic(changed))} changed)")
    for name in logic(added):
        print(f"  added   {name} {' '.join(after_cells[name])}")
    for name in logic(changed):
        print(f"  changed {name} {' '.join(before_cells[name])} -> {' '.join(after_cells[name])}")
    for name in logic(removed):
        print(f"  removed {name} {' '.join(before_cells[name])}")

    # Nets
    new_nets = sorted(set(after_nets) - set(before_nets))
    lost_nets = sorted(set(before_nets) - set(after_nets))
    reconnected = sorted(name for name in set(before_nets) & set(after_nets)
                         if before_nets[name][0] != after_nets[name][0])
    rerouted = sorted(name for name in set(before_nets) & set(after_nets)
                      if before_nets[name][1] != after_nets[name][1])
    print(f"nets: {len(new_nets)} new, {len(lost_nets)} removed, {len(reconnected)} with changed pins, "
          f"{len(rerouted)} with changed wires")
    for name in new_nets:
        print(f"  new        {name}")
    for name in reconnected:
        print(f"  pins       {name}")
    for name in rerouted:
        print(f"  wires      {name}")

    # Everything that differs must be the step's own
    faults = []
    differences = (added, removed, changed, new_nets, lost_nets, reconnected, rerouted)
    if args.spares or args.metal_only:
        faults += [f"cannot read list line {line}" for line in changes.unread]
        changes.respell(set(before_cells) | set(after_cells), set(before_nets) | set(after_nets))
        library = Library(args.lef_dir)
        judge = judge_spares if args.spares else judge_metal
        faults += judge(before, after, changes, library, args, differences)
    else:
        for name in logic(added) + logic(changed) + logic(removed):
            if name not in changes.cells:
                faults.append(f"cell {name} differs but is not the step's")
        if not args.cells_only:
            for name in sorted(set(new_nets + lost_nets + reconnected + rerouted)):
                if name not in changes.nets:
                    faults.append(f"net {name} differs but is not the step's")
    for name in sorted(set(before_pins) | set(after_pins)):
        if before_pins.get(name) != after_pins.get(name):
            faults.append(f"pin {name} differs")
    print(f"pins: {len(after_pins)}, {sum(before_pins.get(n) != after_pins.get(n) for n in set(before_pins) | set(after_pins))} differ")
    for fault in faults:
        print(f"MISS: {fault}")
    if faults:
        print("DEF comparison failed")
        sys.exit(1)
    print("DEF comparison passed")


if __name__ == "__main__":
    main()
