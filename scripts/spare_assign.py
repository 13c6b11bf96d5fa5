#!/usr/bin/env python3
"""Put the cells of a metal change on the nearest free spare cells of their type."""

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g\d+_")
LOGIC_ROLES = re.compile(r"_(nand2|nor2|inv|aoi22|oai22|xor2|buf)(_\d)?$")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "L", "H"}


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_patch(path):
    """Ports and cells of the mapped patch netlist."""
    text = Path(path).read_text()
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path}: assign statements are not handled")
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(v) for v in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\").strip()
                                             for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins)})
    if not cells:
        fail(f"{path}: no cells")
    return ports, cells


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    places = {}
    masters = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)[1]
    for name, master, x, y in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
        name = name.replace("\\", "")
        places[name] = (int(x) / units, int(y) / units)
        masters[name] = master
    pin_nets = {}
    nets_body = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)[1]
    for entry in nets_body.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = match[1].replace("\\", "")
        head = match[2].split("+ ROUTED")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            pin_nets[(inst.replace("\\", ""), pin)] = net
    return places, masters, pin_nets


def inverted_net(net, pin_nets, masters):
    """The output net of the one inverter on a net, behind a chain of
    buffers that each are the net's only load."""
    loads = {}
    for (inst, pin), name in pin_nets.items():
        if inst != "PIN" and pin not in OUTPUTS:
            loads.setdefault(name, []).append(inst)
    while len(loads.get(net, [])) == 1 and masters[loads[net][0]].startswith("BUF"):
        net = pin_nets[(loads[net][0], "Y")]
    inverters = [inst for inst in loads.get(net, []) if masters[inst].startswith("INV")]
    if len(inverters) != 1:
        fail(f"{len(inverters)} inverters on net {net}, not one")
    return pin_nets[(inverters[0], "Y")], inverters[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, help="the change's logic mapped to the spare cell types")
    parser.add_argument("--bindings", required=True, help="what the patch's ports join in the start netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout, with its spare groups")
    parser.add_argument("--prefix", default="eco2_", help="prefix of the change's new nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports, cells = read_patch(args.patch)
    places, masters, pin_nets = read_def(args.def_file)

    # Ports to start nets and places
    fixed = {}
    start_net = {}
    drives = {}
    bound = set()
    for line in Path(args.bindings).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind, port = words[0], words[1]
        if port not in ports:
            fail(f"{port} is not a port of the patch")
        bound.add(port)
        if kind in ("port", "inverted"):
            net = pin_nets.get(("PIN", words[2]))
            if net is None:
                fail(f"no net on port {words[2]}")
            if kind == "inverted":
                net, inst = inverted_net(net, pin_nets, masters)
                fixed[port] = places[inst]
            start_net[port] = net
            continue
        inst = words[2]
        if inst not in places:
            fail(f"no instance {inst} in {args.def_file}")
        if kind == "pin":
            net = pin_nets.get((inst, words[3]))
        elif kind == "data":
            net = pin_nets.get((inst, "D"))
        elif kind == "drive":
            drives[port] = inst
            fixed[port] = places[inst]
            continue
        else:
            fail(f"unknown binding: {line}")
        if net is None:
            fail(f"{inst} has no net on the pin that {port} names")
        start_net[port] = net
        fixed[port] = places[inst]
    unbound = sorted(set(ports) - bound)
    if unbound:
        fail(f"patch ports without a binding: {' '.join(unbound)}")

    # Free spares by master: logic cells of a group, all inputs on its tie net
    spare_nets = {}
    for (inst, pin), net in pin_nets.items():
        if SPARE.match(inst):
            spare_nets.setdefault(inst, []).append(net)
    free = {}
    for name, master in masters.items():
        if SPARE.match(name) and LOGIC_ROLES.search(name):
            if all(net.startswith("spare_g") and net.endswith("_lo") for net in spare_nets.get(name, [])):
                free.setdefault(master, []).append(name)

    # Wanted place of each cell: the mean of what it joins, settled by
    # repeated averaging, then the cells take their spares one by one, the
    # cells nearest to fixed points first
    members = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            members.setdefault(net, []).append(name)
    position = {name: (0.0, 0.0) for name in cells}
    assigned = {}

    def settle(rounds):
        for _ in range(rounds):
            for name, (master, pins) in cells.items():
                if name in assigned:
                    continue
                points = []
                for net in pins.values():
                    if net in fixed:
                        points.append(fixed[net])
                    points += [position[other] for other in members.get(net, []) if other != name]
                if points:
                    position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    start = [fixed[p] for p in fixed]
    centre = (sum(p[0] for p in start) / len(start), sum(p[1] for p in start) / len(start))
    position = {name: centre for name in cells}
    settle(200)
    while len(assigned) < len(cells):
        def anchored(name):
            return sum(1 for net in cells[name][1].values() if net in fixed or
                       any(o in assigned for o in members.get(net, []) if o != name))
        name = max((n for n in cells if n not in assigned), key=lambda n: (anchored(n), n))
        master = cells[name][0]
        candidates = free.get(master, [])
        if not candidates:
            fail(f"no free spare {master} is left for {name}")
        wanted = position[name]
        spare = min(candidates, key=lambda s: abs(places[s][0] - wanted[0]) + abs(places[s][1] - wanted[1]))
        candidates.remove(spare)
        assigned[name] = spare
        position[name] = places[spare]
        settle(50)

    # The change: each spare's new connections, and the data pins taken over
    def net_of(net):
        return start_net.get(net, args.prefix + net.strip("_").replace("[", "_").replace("]", ""))

    lines = [f"# generated by scripts/spare_assign.py from {Path(args.patch).name} and {Path(args.def_file).name}",
             "# use SPARE MASTER PATCH_CELL x_um y_um distance_um PIN NET ...; drive INSTANCE D NET"]
    total = 0.0
    for name in sorted(cells, key=lambda n: assigned[n]):
        master, pins = cells[name]
        spare = assigned[name]
        wanted = position[name]
        points = [fixed[n] for n in pins.values() if n in fixed]
        points += [places[assigned[o]] for n in pins.values() for o in members.get(n, []) if o != name]
        far = max(abs(places[spare][0] - p[0]) + abs(places[spare][1] - p[1]) for p in points)
        total += far
        connections = " ".join(f"{pin} {net_of(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"use {spare} {master} {name} {places[spare][0]:.2f} {places[spare][1]:.2f} {far:.1f} {connections}")
    for port, inst in sorted(drives.items()):
        lines.append(f"drive {inst} D {net_of(port)}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(cells)} cells on spares, farthest connection {max(float(l.split()[6]) for l in lines if l.startswith('use')):.1f} um")


if __name__ == "__main__":
    main()
