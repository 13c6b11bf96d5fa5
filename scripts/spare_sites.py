#!/usr/bin/env python3
"""Sites of the spare-cell groups in a routed layout, and their reach."""

import argparse
import math
import re
import sys
from pathlib import Path

# One group, west to east, with the tie cells in the middle
GROUP = [
    ("nand2_0", "NAND2x1"), ("nor2_0", "NOR2x1"), ("inv_0", "INVx2"), ("aoi22", "AOI22x1"),
    ("flop", "SDFHx1"), ("tielo", "TIELOx1"), ("tiehi", "TIEHIx1"), ("oai22", "OAI22x1"),
    ("xor2", "XOR2x1"), ("buf", "BUFx4f"), ("inv_1", "INVx2"), ("nor2_1", "NOR2x1"),
    ("nand2_1", "NAND2x1"),
]
SUFFIX = "_ASAP7_75t_L"
FILL = re.compile(r"^(FILLER|DECAP)")


def fail(message):
    sys.exit(f"FAIL: {message}")


def lef_sizes(paths):
    sizes, on_m2 = {}, set()
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size[1]), float(size[2]))
            if re.search(r"LAYER M2 ;", body):
                on_m2.add(name)
    return sizes, on_m2


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    rows = []
    for match in re.finditer(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        name, site, x, y, orient, count, step = match.groups()
        rows.append({"name": name, "x": int(x), "y": int(y), "orient": orient,
                     "count": int(count), "step": int(step)})
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not rows or not body:
        fail(f"{path} has no rows or components")
    components = []
    for entry in body[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append({"name": name, "master": master, "x": int(x), "y": int(y), "orient": orient})
        elif entry.strip().startswith("-"):
            fail(f"unplaced component: {entry.strip()[:80]}")
    return units, rows, components, text


def m2_wiring(text, height):
    """M2 shapes of the routed signal nets, as x spans by row band."""
    body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not body:
        fail("no NETS section")
    half = 9
    bands = {}

    def add(x0, y0, x1, y1):
        for band in range(y0 // height, y1 // height + 1):
            bands.setdefault(band, []).append((x0, x1, y0, y1))

    for statement in re.finditer(r"(?:ROUTED|NEW) M2 ([^\n]*)", body[1]):
        rest = statement[1]
        points = []
        for match in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest):
            x = points[-1][0] if match[1] == "*" else int(match[1])
            y = points[-1][1] if match[2] == "*" else int(match[2])
            points.append((x, y))
        rect = re.search(r"RECT \(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        if rect and points:
            x, y = points[0]
            add(x + int(rect[1]), y + int(rect[2]), x + int(rect[3]), y + int(rect[4]))
            continue
        for (xa, ya), (xb, yb) in zip(points, points[1:]):
            add(min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)
        if len(points) == 1 and re.search(r"\)\s+\S+", rest):
            x, y = points[0]
            add(x - 3 * half, y - 3 * half, x + 3 * half, y + 3 * half)
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pitch", type=float, default=20.0, help="grid pitch in um")
    parser.add_argument("--channel-step", type=float, default=40.0, help="largest gap between groups along a pin channel, um")
    parser.add_argument("--min-logic", type=float, default=0.0, help="logic area in um2 above which a grid tile gets a group")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo in um, free of spare cells")
    parser.add_argument("--limit", type=int, default=0, help="place only this many groups (a pilot)")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes, on_m2 = lef_sizes(args.lef)
    units, rows, components, text = read_def(args.def_file)
    site = rows[0]["step"]
    height = round(sizes[GROUP[0][1] + SUFFIX][1] * units)
    widths = [round(sizes[master + SUFFIX][0] * units) for _, master in GROUP]

    # Macros and the cells that stay
    macros, logic, blocked = [], [], {}
    for component in components:
        width, tall = (round(v * units) for v in sizes[component["master"]])
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + tall)
        component["box"] = box
        if tall > height:
            macros.append(component)
            continue
        if not FILL.match(component["name"]):
            blocked.setdefault(component["y"], []).append((box[0], box[2]))
            if not component["master"].startswith("TAPCELL"):
                logic.append(component)

    # Macros and their halos
    halo = round(args.halo * units)
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        for row in rows:
            if row["y"] < y1 + halo and row["y"] + height > y0 - halo:
                blocked.setdefault(row["y"], []).append((x0 - halo, x1 + halo))

    # Free runs of sites in each row, fill counted as free
    runs = {}
    orients = {}
    for row in rows:
        start = row["x"]
        end = row["x"] + row["count"] * site
        orients[row["y"]] = row["orient"]
        for x0, x1 in sorted(blocked.get(row["y"], [])) + [(end, end)]:
            if x1 <= start:
                continue
            if min(x0, end) > start:
                runs.setdefault(row["y"], []).append([start, min(x0, end)])
            start = max(start, x1)
            if start >= end:
                break

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # A group stands in one row where a run is long enough, or else in two
    # or three rows stacked, split between cells
    splits = [[len(GROUP)], [6, len(GROUP)], [4, 8, len(GROUP)]]

    def parts_of(split):
        parts, first = [], 0
        for last in split:
            parts.append(list(range(first, last)))
            first = last
        return parts

    wiring = m2_wiring(text, height)
    clearance = 20

    def m2_over(x0, x1, y):
        """M2 wire spans that cross the sites x0 to x1 of the row at y."""
        return [(max(a, x0), min(b, x1)) for a, b, c, d in wiring.get(y // height, [])
                if a < x1 and b > x0 and c < y + height and d > y]

    def fit(y, x_wanted, part, window):
        """Site-aligned x nearest x_wanted where a run of row y holds the
        part, no M2 wire crosses a cell with M2 shapes, and the part's
        cost in M2 wire already over it."""
        need = sum(widths[i] for i in part)
        best = None
        for x0, x1 in runs.get(y, []):
            low = max(x0, window[0])
            low = x0 + -(-(low - x0) // site) * site
            high = min(x1, window[2]) - need
            if high < low:
                continue
            for x in sorted(range(low, high + 1, site), key=lambda x: abs(x - x_wanted)):
                if best is not None and abs(x - x_wanted) >= best[1]:
                    break
                cell_x = x
                clear = True
                for index in part:
                    if GROUP[index][1] + SUFFIX in on_m2 and m2_over(cell_x - clearance, cell_x + widths[index] + clearance, y):
                        clear = False
                        break
                    cell_x += widths[index]
                if not clear:
                    continue
                covered = sum(b - a for a, b in m2_over(x, x + need, y)) / units
                cost = abs(x - x_wanted) + covered * units / 2
                if best is None or cost < best[0]:
                    best = (cost, abs(x - x_wanted) + covered * units / 2, x)
        return None if best is None else (best[2], best[0])

    groups = []

    def place(target, window, reason):
        """Nearest free sites to target inside window (x0, y0, x1, y1)."""
        for split in splits:
            parts = parts_of(split)
            best = None
            for y in sorted(runs):
                top = y + len(parts) * height
                if y < window[1] or top > window[3]:
                    continue
                if any(y + k * height not in orients for k in range(len(parts))):
                    continue
                spots = []
                penalty = 0
                for k, part in enumerate(parts):
                    need = sum(widths[i] for i in part)
                    found = fit(y + k * height, target[0] - need // 2, part, window)
                    if found is None:
                        break
                    spots.append((y + k * height, found[0], need))
                    penalty += found[1] - abs(found[0] - (target[0] - need // 2))
                if len(spots) < len(parts):
                    continue
                center = (sum(x + need // 2 for _, x, need in spots) // len(spots), (y + top) // 2)
                cost = distance(center, target) + sum(abs(x - spots[0][1]) for _, x, _ in spots) + penalty
                if best is None or cost < best[0]:
                    best = (cost, spots, center, parts)
            if best is not None:
                break
        if best is None:
            return None
        _, spots, center, parts = best
        cells = []
        for (y, x, need), part in zip(spots, parts):
            for run in runs[y]:
                if run[0] <= x and x + need <= run[1]:
                    runs[y].remove(run)
                    runs[y] += [r for r in ([run[0], x], [x + need, run[1]]) if r[1] > r[0]]
                    break
            for index in part:
                cells.append((GROUP[index][0], GROUP[index][1], x, y, orients[y]))
                x += widths[index]
        group = {"center": center, "reason": reason, "cells": cells, "rows": len(parts)}
        groups.append(group)
        return group

    # Pin channels: the gap between two macros side by side, into which at
    # least one of them turns its pins (west edge in N, east edge in FN)
    channels = []
    for west in macros:
        for east in macros:
            wx0, wy0, wx1, wy1 = west["box"]
            ex0, ey0, ex1, ey1 = east["box"]
            gap = ex0 - wx1
            if not (2 * units <= gap <= 25 * units) or min(wy1, ey1) - max(wy0, ey0) <= 0:
                continue
            between = [m for m in macros if m is not west and m is not east
                       and m["box"][0] < ex0 and m["box"][2] > wx1
                       and m["box"][1] < min(wy1, ey1) and m["box"][3] > max(wy0, ey0)]
            pins_west = west["orient"] in ("FN", "MY")
            pins_east = east["orient"] in ("N", "R0")
            if between or not (pins_west or pins_east):
                continue
            channels.append({"west": west, "east": east, "box": (wx1, max(wy0, ey0), ex0, min(wy1, ey1)),
                             "pins_west": pins_west, "pins_east": pins_east})

    # Room of the hold buffers at the macro pins: in each channel, half of
    # its hold buffers stand within this distance of their pin edge
    hold_cells = [c for c in logic if c["name"].startswith("hold")]
    for channel in channels:
        x0, y0, x1, y1 = channel["box"]
        inside = [c for c in hold_cells if x0 <= c["box"][0] and c["box"][2] <= x1 and y0 <= c["y"] < y1]
        west, east = [], []
        for cell in inside:
            to_west, to_east = cell["box"][2] - x0, x1 - cell["box"][0]
            if channel["pins_west"] and (not channel["pins_east"] or to_west <= to_east):
                west.append(to_west)
            elif channel["pins_east"]:
                east.append(to_east)
        median = lambda values: sorted(values)[len(values) // 2] if values else 0
        channel["holds"] = len(inside)
        channel["room"] = (median(west), median(east))

    # Channel groups first, evenly along each channel, between the rooms
    step = round(args.channel_step * units)
    narrowest = max(sum(widths[i] for i in part) for part in parts_of(splits[-1]))
    for channel in sorted(channels, key=lambda c: (c["box"][0], c["box"][1])):
        x0, y0, x1, y1 = channel["box"]
        room_west, room_east = channel["room"]
        free = (x0 + room_west, y0, x1 - room_east, y1)
        if free[2] - free[0] < narrowest:
            fail(f"the channel at x {x0 / units:.1f} to {x1 / units:.1f} um has no room beside its hold buffers")
        count = max(1, math.ceil((y1 - y0) / step))
        channel["groups"] = []
        for index in range(count):
            target = ((free[0] + free[2]) // 2, y0 + (2 * index + 1) * (y1 - y0) // (2 * count))
            group = place(target, free, "channel")
            if group is None:
                fail(f"no free sites in the channel at x {x0 / units:.1f} to {x1 / units:.1f} um")
            channel["groups"].append(group)

    # Grid: a group at the logic's centre of each tile that holds logic
    pitch = round(args.pitch * units)
    core = (min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["x"] + r["count"] * r["step"] for r in rows), max(r["y"] for r in rows) + height)
    tiles = {}
    for cell in logic:
        box = cell["box"]
        key = ((box[0] - core[0]) // pitch, (box[1] - core[1]) // pitch)
        area = (box[2] - box[0]) * (box[3] - box[1]) / units ** 2
        weight = tiles.setdefault(key, [0.0, 0.0, 0.0])
        weight[0] += area
        weight[1] += area * (box[0] + box[2]) / 2
        weight[2] += area * (box[1] + box[3]) / 2
    for key in sorted(tiles):
        area, sum_x, sum_y = tiles[key]
        if area <= args.min_logic:
            continue
        window = (core[0] + key[0] * pitch, core[1] + key[1] * pitch,
                  core[0] + (key[0] + 1) * pitch, core[1] + (key[1] + 1) * pitch)
        if any(window[0] <= g["center"][0] < window[2] and window[1] <= g["center"][1] < window[3] for g in groups):
            continue
        target = (round(sum_x / area), round(sum_y / area))
        if place(target, window, "grid") is None:
            # A tile that macros nearly cover takes its group from around it
            wider = (window[0] - pitch // 2, window[1] - pitch // 2, window[2] + pitch // 2, window[3] + pitch // 2)
            if place(target, wider, "grid") is None:
                fail(f"no free sites near the tile at {window[0] / units:.1f}, {window[1] / units:.1f} um")

    # Names, from south-west to north-east
    groups.sort(key=lambda g: (g["center"][1], g["center"][0]))
    if args.limit:
        # A pilot takes channel and grid groups in turn
        channel = [g for g in groups if g["reason"] == "channel"]
        grid = [g for g in groups if g["reason"] == "grid"]
        mixed = [g for pair in zip(channel, grid) for g in pair] + channel[len(grid):] + grid[len(channel):]
        groups = sorted(mixed[:args.limit], key=lambda g: (g["center"][1], g["center"][0]))
    with open(args.plan, "w") as plan:
        plan.write(f"# generated by scripts/spare_sites.py from {Path(args.def_file).name}\n")
        plan.write("# group name reason centre_x_um centre_y_um rows, then its cells: cell name master x_um y_um orient\n")
        for number, group in enumerate(groups):
            group["name"] = f"spare_g{number:03d}"
            plan.write(f"group {group['name']} {group['reason']} {group['center'][0] / units:.3f} "
                       f"{group['center'][1] / units:.3f} {group['rows']}\n")
            for role, master, x, y, orient in group["cells"]:
                plan.write(f"cell {group['name']}_{role} {master}{SUFFIX} {x / units:.3f} {y / units:.3f} {orient}\n")

    # Reach: Manhattan distance from every logic cell to its nearest group
    reach = []
    for cell in logic:
        box = cell["box"]
        point = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        nearest = min(groups, key=lambda g: distance(g["center"], point))
        reach.append((distance(nearest["center"], point) / units, cell["name"], cell["master"], point, nearest["name"]))
    reach.sort(reverse=True)
    cells_total = len(groups) * len(GROUP)
    area_total = len(groups) * sum(widths) * height / units ** 2
    with open(args.report, "w") as report:
        report.write(f"# generated by scripts/spare_sites.py from {Path(args.def_file).name}\n")
        report.write(f"groups: {len(groups)} ({sum(g['reason'] == 'channel' for g in groups)} in pin channels, "
                     f"{sum(g['reason'] == 'grid' for g in groups)} on the {args.pitch:g} um grid)\n")
        report.write(f"cells: {cells_total}, area {area_total:.1f} um2, {len(GROUP)} cells and "
                     f"{sum(widths) / units:.3f} um of one row a group\n")
        report.write(f"logic cells measured: {len(reach)}\n")
        report.write(f"largest distance from a logic cell to its nearest group: {reach[0][0]:.1f} um\n")
        for limit in (10, 15, 20, 25, 30):
            report.write(f"cells farther than {limit} um: {sum(r[0] > limit for r in reach)}\n")
        report.write("\nfarthest cells\n")
        report.write(f"{'distance_um':>11} {'x_um':>7} {'y_um':>7}  {'group':<12} {'cell':<30} master\n")
        for distance_um, name, master, point, group in reach[:15]:
            report.write(f"{distance_um:>11.1f} {point[0] / units:>7.1f} {point[1] / units:>7.1f}  {group:<12} {name:<30} {master}\n")
        report.write("\npin channels\n")
        report.write(f"{'x0_um':>7} {'x1_um':>7} {'y0_um':>7} {'y1_um':>7} {'pins':<9} {'holds':>5} {'room_w':>6} {'room_e':>6}  groups (y_um)\n")
        for channel in sorted(channels, key=lambda c: (c["box"][0], c["box"][1])):
            x0, y0, x1, y1 = (v / units for v in channel["box"])
            pins = ("W" if channel["pins_west"] else "") + ("E" if channel["pins_east"] else "")
            placed = ", ".join(f"{g['center'][1] / units:.1f}" for g in channel.get("groups", []) if g in groups)
            report.write(f"{x0:>7.1f} {x1:>7.1f} {y0:>7.1f} {y1:>7.1f} {pins:<9} {channel['holds']:>5} "
                         f"{channel['room'][0] / units:>6.1f} {channel['room'][1] / units:>6.1f}  {placed}\n")
        report.write("\ngroups\n")
        report.write(f"{'group':<12} {'reason':<8} {'x_um':>7} {'y_um':>7} {'cells_nearest':>13} {'farthest_um':>11}\n")
        nearest_of = {}
        for distance_um, name, master, point, group in reach:
            count, farthest = nearest_of.get(group, (0, 0.0))
            nearest_of[group] = (count + 1, max(farthest, distance_um))
        for group in groups:
            count, farthest = nearest_of.get(group["name"], (0, 0.0))
            report.write(f"{group['name']:<12} {group['reason']:<8} {group['center'][0] / units:>7.1f} {group['center'][1] / units:>7.1f} "
                         f"{count:>13} {farthest:>11.1f}\n")
    print(open(args.report).read().split("\nfarthest")[0])


if __name__ == "__main__":
    main()
