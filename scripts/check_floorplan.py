#!/usr/bin/env python3
"""Hold a placed imm layout and the flow settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

UTILIZATION_TARGET = 42.0
UTILIZATION_TOLERANCE = 1.5
EAST_KEEPOUT = 0.10
PIN_CHANNEL_UM = 10.0
SLVT_LIMIT_PCT = 32.0

MACRO_COUNTS = {
    "fakeram_256x128": 5,
    "fakeregfile_128x64": 10,
    "fakeregfile_64x64": 7,
    "fakeram7_64x256": 1,
    "fakeram7_256x32": 1,
}

PIN_SIDES = [
    (r"llr_|dec_", "south"),
    (r"s_axi_", "north"),
    (r"core_clk$|axi_clk$|core_rst_n$|axi_rst_n$|scan_", "west"),
    (r"irq$|status_", "east"),
]

SYNCHRONIZER = re.compile(r"(^|[./])u_sync")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_sizes(lef_dir):
    sizes = {}
    for lef in Path(lef_dir).glob("*.lef"):
        text = lef.read_text()
        for name, width, height in re.findall(
            r"^(?:MACRO|SITE) (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M
        ):
            sizes[name] = (float(width), float(height))
    return sizes


def core_of_rows(path, sizes):
    """Core of a layout as the box around its rows."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        return None
    boxes = []
    for site, x, y, count, _, step, _ in rows:
        height = sizes[site][1]
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + int(count) * int(step) / units, y + height))
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if match:
            name, master = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            status, x, y, orient = placed.groups() if placed else ("UNPLACED", None, None, None)
            components.append({
                "name": name.replace("\\", ""),
                "master": master,
                "status": status,
                "x": int(x) / units if x else None,
                "y": int(y) / units if y else None,
                "orient": orient,
            })
    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and placed and "USE POWER" not in entry and "USE GROUND" not in entry:
            layer = re.search(r"LAYER (\S+)", entry)
            pins.append({
                "name": name.group(1).replace("\\", ""),
                "x": int(placed.group(1)) / units,
                "y": int(placed.group(2)) / units,
                "layer": layer.group(1) if layer else None,
            })
    routed_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section(text, "NETS")))
    return die, components, pins, routed_layers


def expected_south_order():
    order = ["llr_valid", "llr_sof"] + [f"llr_tag[{bit}]" for bit in range(8)]
    order += ["dec_valid", "dec_sof"] + [f"dec_tag[{bit}]" for bit in range(8)]
    for lane in range(64):
        order += [f"llr_data[{bit}]" for bit in range(6 * lane, 6 * lane + 6)]
        order.append(f"dec_data[{lane}]")
    return order


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed layout")
    parser.add_argument("--floorplan-def", help="layout after the floorplan, for utilization")
    parser.add_argument("--config", required=True, help="flow settings (config.mk)")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    # A revision changed by an ECO keeps the base's lines but has its own core
    parser.add_argument("--core-from-rows", action="store_true",
                        help="take the core from the layout's rows, not from the flow settings")
    parser.add_argument("--utilization-target", type=float, default=UTILIZATION_TARGET)
    parser.add_argument("--pin-limit-um", type=float,
                        help="east end of the north and south pins (default: 90%% of the die)")
    parser.add_argument("--macro-limit-um", type=float,
                        help="east end of the macros (default: 90%% of the core)")
    parser.add_argument("--spare-prefix", default="spare_",
                        help="name start of spare cells, which are counted apart from the function's")
    parser.add_argument("--chains", help="scan chain list (scan_chains.txt), whose lengths the scan flops must fill")
    args = parser.parse_args()

    misses = []
    settings = read_config(args.config)
    sizes = read_sizes(args.lef_dir)
    die, components, pins, routed_layers = read_def(args.placed)
    core = [float(v) for v in settings["CORE_AREA"].split()]
    if args.core_from_rows:
        core = core_of_rows(args.placed, sizes)
        if core is None:
            print("MISS: the layout has no rows")
            print("floorplan check failed")
            return 1
    core_width = core[2] - core[0]
    core_area = core_width * (core[3] - core[1])

    missing = sorted({c["master"] for c in components} - set(sizes))
    if missing:
        misses.append(f"no LEF size for {', '.join(missing)}")
        components = [c for c in components if c["master"] in sizes]

    # Utilization at the floorplan, of the function's cells
    spare = lambda c: c["name"].startswith(args.spare_prefix) and not c["master"].startswith(("FILLER", "DECAP"))
    area = lambda cells: sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if c["master"] in sizes
                             and not c["master"].startswith(("FILLER", "DECAP")))
    floorplan = read_def(args.floorplan_def)[1] if args.floorplan_def else components
    used = area(c for c in floorplan if not spare(c))
    utilization = 100.0 * used / core_area
    print(f"utilization {utilization:.1f}% of a {core_width:.2f} x {core[3] - core[1]:.2f} um core")
    if abs(utilization - args.utilization_target) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {utilization:.1f}%, target {args.utilization_target} +- {UTILIZATION_TOLERANCE}")
    if args.floorplan_def:
        used_here = area(c for c in components if not spare(c))
        print(f"utilization of this layout {100.0 * used_here / core_area:.1f}%")

    # Vt mix
    standard = [c for c in components if c["master"] not in MACRO_COUNTS
                and not c["master"].startswith(("FILLER", "DECAP", "TAPCELL"))]
    spares = [c for c in standard if spare(c)]
    standard = [c for c in standard if not spare(c)]
    slvt = sum(1 for c in standard if c["master"].endswith("_SL"))
    slvt_share = 100.0 * slvt / len(standard) if standard else 100.0
    print(f"SLVT {slvt} of {len(standard)} standard cells ({slvt_share:.1f}%)")
    if slvt_share > SLVT_LIMIT_PCT:
        misses.append(f"SLVT share {slvt_share:.1f}%, limit {SLVT_LIMIT_PCT}%")
    spare_area = area(spares)
    spare_slvt = sum(1 for c in spares if c["master"].endswith("_SL"))
    print(f"spares: {len(spares)} cells, {spare_area:.2f} um2 ({100.0 * spare_area / core_area:.2f}% of the core), "
          f"SLVT {spare_slvt} ({100.0 * spare_slvt / len(spares) if spares else 0.0:.1f}%)")

    # Macros
    macros = [c for c in components if c["master"] in MACRO_COUNTS]
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for c in macros if c["master"] == master)
        if found != count:
            misses.append(f"{found} {master}, expected {count}")
    print(f"{len(macros)} macros")
    east_limit = core[0] + (1.0 - EAST_KEEPOUT) * core_width
    if args.macro_limit_um is not None:
        east_limit = args.macro_limit_um
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", 0))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", 0))
    boxes = {}
    for macro in macros:
        name = macro["name"]
        if macro["status"] not in ("FIXED", "PLACED") or macro["x"] is None:
            misses.append(f"{name} is not placed")
            continue
        if macro["orient"] not in ("N", "FN"):
            misses.append(f"{name} has orientation {macro['orient']}, not R0 or MY")
        box = box_of(macro, sizes)
        boxes[name] = (box, macro["orient"])
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            misses.append(f"{name} lies outside the core")
        if box[2] > east_limit + 1e-6:
            misses.append(f"{name} reaches x = {box[2]:.2f} um, into the east keep-out (from {east_limit:.2f} um)")

    # Keep-outs: macros apart, pin channels clear, no cell in a halo
    names = sorted(boxes)
    for index, first in enumerate(names):
        a = boxes[first][0]
        for second in names[index + 1:]:
            b = boxes[second][0]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                misses.append(f"{first} overlaps {second}")
    for name, (box, orient) in boxes.items():
        pins_east = orient == "FN"
        edge = box[2] if pins_east else box[0]
        clear = (core[2] - edge) if pins_east else (edge - core[0])
        for other, (other_box, _) in boxes.items():
            if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                continue
            if pins_east and other_box[0] >= edge - 1e-6:
                clear = min(clear, other_box[0] - edge)
            if not pins_east and other_box[2] <= edge + 1e-6:
                clear = min(clear, edge - other_box[2])
        if clear < PIN_CHANNEL_UM:
            misses.append(f"{name} has {clear:.2f} um in front of its pins, less than {PIN_CHANNEL_UM}")
    cells = [c for c in components if c["master"] not in MACRO_COUNTS and c["x"] is not None]
    # Rows end on the site grid, so a halo edge may fall inside a cell by less than a site.
    site = 0.054
    for cell in cells:
        cell_box = box_of(cell, sizes)
        for name, (box, _) in boxes.items():
            if (cell_box[0] < box[2] + halo_x - site and box[0] - halo_x + site < cell_box[2]
                    and cell_box[1] < box[3] + halo_y - site and box[1] - halo_y + site < cell_box[3]):
                misses.append(f"{cell['name']} lies in the halo of {name}")
                break

    # Pins
    by_side = {"south": [], "north": [], "west": [], "east": []}
    pin_limit = die[0] + 0.9 * (die[2] - die[0])
    if args.pin_limit_um is not None:
        pin_limit = args.pin_limit_um
    for pin in pins:
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(distances, key=distances.get)
        by_side[side].append(pin)
        wanted = next((s for pattern, s in PIN_SIDES if re.match(pattern, pin["name"])), None)
        if wanted is None:
            misses.append(f"pin {pin['name']} belongs to no edge in the plan")
        elif wanted != side:
            misses.append(f"pin {pin['name']} is on the {side} edge, planned {wanted}")
        if side in ("south", "north") and pin["x"] > pin_limit:
            misses.append(f"pin {pin['name']} at x = {pin['x']:.2f} um is east of {pin_limit:.2f} um on the {side} edge")
    south = [p["name"] for p in sorted(by_side["south"], key=lambda p: p["x"])]
    expected = expected_south_order()
    if south != expected:
        first = next((i for i, (a, b) in enumerate(zip(south, expected)) if a != b), min(len(south), len(expected)))
        misses.append(f"south pin order differs from position {first} on: "
                      f"{south[first:first + 3]} instead of {expected[first:first + 3]}")
    height = die[3] - die[1]
    for pin in by_side["east"]:
        if abs(pin["y"] - (die[1] + height / 2)) > height / 6:
            misses.append(f"pin {pin['name']} is not in the middle of the east edge")
    print(f"pins: {', '.join(f'{len(v)} {k}' for k, v in by_side.items())}")

    # Routing layers
    if settings.get("MIN_ROUTING_LAYER") != "M2" or settings.get("MAX_ROUTING_LAYER") != "M7":
        misses.append(f"signal layers {settings.get('MIN_ROUTING_LAYER')} to "
                      f"{settings.get('MAX_ROUTING_LAYER')}, planned M2 to M7")
    high = sorted(layer for layer in routed_layers if int(layer[1:]) > 7)
    if high:
        misses.append(f"signal wires on {', '.join(high)}")

    # Scan flops
    # The chains' lockup latches are part of scan, not flops to be swapped.
    # Spare flops are scan masters left out of the chains, so they are counted apart.
    lockups = [c for c in components if c["name"].startswith("scan_lockup_") and c["master"].startswith("DLL")]
    spare_flops = [c for c in components if FLOP.match(c["master"]) and spare(c)]
    flops = [c for c in components if FLOP.match(c["master"]) and c not in lockups and not spare(c)]
    synchronizers = [c for c in flops if SYNCHRONIZER.search(c["name"])]
    unscanned = [c for c in flops if not c["master"].startswith("SDF") and c not in synchronizers]
    scanned = len(flops) - len(synchronizers) - len(unscanned)
    print(f"{len(flops)} flops: {scanned} scan, "
          f"{len(synchronizers)} synchronizer, {len(unscanned)} without scan; "
          f"{len(lockups)} lockup latches; {len(spare_flops)} spare flops")
    if args.chains:
        lengths = []
        for line in Path(args.chains).read_text().splitlines():
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 2 or not words[1].isdigit():
                misses.append(f"cannot read chain line '{line}'")
                continue
            lengths.append(int(words[1]))
        print(f"{len(lengths)} chains of {sum(lengths)} flops")
        if not lengths:
            misses.append(f"no chains in {args.chains}")
        elif sum(lengths) != scanned:
            misses.append(f"{scanned} scan flops of the function, and the chains hold {sum(lengths)}")
    if not flops:
        misses.append("no flops found")
    for flop in unscanned[:20]:
        misses.append(f"{flop['name']} is a {flop['master']}, not a scan flop")
    if len(unscanned) > 20:
        misses.append(f"{len(unscanned) - 20} more flops without scan")

    for miss in misses:
        print(f"MISS: {miss}")
    print("floorplan check " + ("failed" if misses else "passed"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
